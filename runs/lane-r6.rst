lane-r6: the first routed lane
==============================

The lane was taken from detailed placement through the clock tree, repair,
global and detailed routing, fill and the final database, on the netlist of
the current RTL (21,035 synthesized cells). Two faults stopped or skewed the
first attempts, and sign-off's layout checks found a third.

SRAM pins off the track grid
----------------------------

Detailed routing stopped at once::

    [ERROR DRT-0073] No access point for u_read.g_slice\[0\].u_sram.u_macro/rd_out[0] (fakeram_256x128).
    801 pins have none ...

The SRAMs stood at y = 7.56 um, a whole number of rows but half an M4 pitch
(0.048 um) off the M4 tracks, and every SRAM pin is an M4 stub on the west
edge. The macro stage now takes the row nearest the middle whose edge is also
on the M4 pitch, 6.48 um, and the router reaches every pin.

SRAM clocks
-----------

The SRAM clock pins are taken off the clock net before the tree is built and
put back afterwards. Hung on the nearest leaf net, the first pick lay behind the
write gate, which stops the SRAMs' clock whenever no write is pending. Among the
free-running leaves the nearest driver was 38 to 72 um away, and at FF the third
SRAM was clocked at 185 ps against 112 ps at the registers that feed it, which
left its inputs 56 ps short of hold. Each SRAM now gets a buffer of the leaf's
kind beside its clock pin, on the leaf driver's input net, and is clocked with
the registers.

Scan enable slew
----------------

Sign-off's electrical check failed at SS in both modes::

    fail slew/func/SS: 21 pins over; worst rebuffer200/A 0.4712 ns (at most 0.32)

All 21 pins lie on the scan enable tree. The net is constant under each mode's
case analysis, so repair never looked at its slew, and one branch was driven by
an INVxp33 with ten loads. ``lane-r7`` mends it.

Figures
-------

==========================  ==============
Figure                      lane-r6
==========================  ==============
utilization, routed         51.6%
setup WNS SS / FF (ps)      +85.9 / +252.8
hold WNS SS / FF (ps)       +21.8 / +12.0
TNS setup / hold (ps)       0 / 0
global route overflow       0 (4 edges over the 25% adjustment)
router violations           0
wire length (um)            236,543
==========================  ==============

Slack is the flow's own, from extracted wires with both corners loaded. Sign-off
read +100.5 ps of setup and +12.1 ps of hold.
