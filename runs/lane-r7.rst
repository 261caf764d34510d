lane-r7: the routed lane with a repaired scan enable tree
=========================================================

The scan enable tree of ``lane-r6`` broke the 320 ps slew limit at SS because
repair skips nets that case analysis holds constant. Repair after the tree and
on the global routes now lifts the case analysis on ``scan_en`` for its slew
and load pass and sets it again for timing repair, with a 10% slew margin,
since routed slews came out up to 4% over their estimates. The rest of the flow
is as in ``lane-r6``, and the routed lane passes the layout and timing checks
of sign-off.

Flow
----

After detailed placement each port gets a BUFx2 and ``scan_en`` a buffer tree.
The clock tree is built on ``clk`` from the south edge with LVT buffers, M5
wire values and a 25 ps skew bound. It has 224 buffers in six levels and a
latency of 202 to 211 ps at SS, and the twelve clock gates are balanced with
the rest. Three more buffers stand beside the SRAM clock pins. Setup and hold are then repaired with SS and FF in one session, with
10 ps of setup and 15 ps of hold margin. Of the 2,175 hold buffers, the last
of each chain drives a scan input in 1,222 cases (flop to flop on the chains),
an SRAM input in 397 and a data input in 199. Global route uses M2 to M6 with
a 25% adjustment, repair runs again on its wires, and detailed routing ends
clean. The database and DEF are written before extraction.

Results
-------

==========================  ==============  ==============
Figure                      lane-r6         lane-r7
==========================  ==============  ==============
utilization, routed         51.6%           51.6%
standard cells (no taps)    25,401          25,400
setup WNS SS / FF (ps)      +85.9 / +252.8  +92.0 / +258.0
hold WNS SS / FF (ps)       +21.8 / +12.0   +24.7 / +11.8
TNS setup / hold (ps)       0 / 0           0 / 0
global route overflow       0               0
router violations           0               0
wire length (um)            236,543         236,347
sign-off electrical         2 items fail    pass
==========================  ==============  ==============

Utilization counts the standard cells with the tree, repair buffers and 2,796
taps (4,154 um2) and the three SRAMs (4,213 um2) over the 16,219 um2 core. It
is 2.4 points under the 54% that the outline was sized for, because the tree
and repair added less than the 16% of placed area that the sizing assumed.
Global route leaves 4 gcell edges over the adjusted capacity and none over
the real one. The congestion map (``12_global_route.congestion.png``) shows
the logic packed west of the SRAMs at up to 100% of a gcell, with the western
strip and the band along the north edge nearly empty.

Sign-off, run with ``--only placement,macros,grid,routing,slack,electrical,clocks``,
passed all seven checks::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       10 of 10 items passed
    figures: cell_area_um2=4072.6 wire_length_um=2.3596e+05 setup_slack_ns=0.10576 hold_slack_ns=0.012205

It read +105.8 ps of setup at SS, and hold slack of +28.5, +22.0 and +12.2 ps
at SS, TT and FF, within 14 ps of the flow's own figures. A separate ``lvs``
run passed its 7 items on the GDS, with the SRAM as a black box.

Two runs from the clock tree on gave the same DEF at every stage and the same
views and GDS.

Not checked
-----------

The SRAM timing rests on its typical-only view, derated by 10%. The routed
netlist was not proved against the RTL, and DRC, antenna, power, IR drop and
the checks of the RTL were not part of these runs. The lane was built from the
working tree's RTL, which held an uncommitted change to the result credit
counter of ``idx_lane_exit``.
