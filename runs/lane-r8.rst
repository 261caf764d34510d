lane-r8: the routed lane on eight result credits, with more hold margin
=======================================================================

The lane RTL changed under the flow twice after ``lane-r7`` (the result credit
counter sized from ``RESULT_CREDITS``, eight result credits a lane, and the
undecided run in P4), and every stage reran on it unchanged. Synthesis now gives
21,047 cells with 0.7% SLVT.

On the first of these netlists the routed lane kept only 6.0 ps of hold at FF,
against 15 ps after repair on the global routes. The worst ends were input ports
(``scan_in[0]``, ``reinj_data[56]``), whose routed wires came out faster than
their estimates. Flat timing at the top can read a block's hold a few ps worse
than the block alone, so the repair margin went from 15 to 20 ps, which gave
10.6 ps on that netlist for 837 more hold buffers and 18 ps of SS setup slack.
The table is the run on the current netlist with that margin.

Results
-------

==========================  ==============  ==============
Figure                      lane-r7         lane-r8
==========================  ==============  ==============
hold margin in repair       15 ps           20 ps
utilization, routed         51.6%           51.9%
standard cells (no taps)    25,400          26,020
hold buffers                2,175           2,760
setup WNS SS / FF (ps)      +92.0 / +258.0  +66.9 / +251.1
hold WNS SS / FF (ps)       +24.7 / +11.8   +49.9 / +18.1
TNS setup / hold (ps)       0 / 0           0 / 0
global route overflow       0               0
router violations           0               0
wire length (um)            236,347         230,860
==========================  ==============  ==============

The tree has 201 buffers, a latency of 185 to 200 ps at SS and 14.7 ps of skew.
Global route left 3 gcell edges over the adjusted capacity, with free tracks on
each. Of the hold buffers, the last of each chain drives a scan input in 1,888
cases, an SRAM input in 376 and a data input in 217.

Sign-off with ``--only placement,macros,grid,routing,slack,electrical,clocks``
passed all seven checks::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       10 of 10 items passed
    figures: cell_area_um2=4118.8 wire_length_um=2.3049e+05 setup_slack_ns=0.075664 hold_slack_ns=0.01803

========  ===========  ==========
Corner    setup (ps)   hold (ps)
========  ===========  ==========
SS        +75.7        +47.7
TT        +190.1       +30.3
FF        +249.0       +18.0
========  ===========  ==========

It reads a clock latency of 179 ps, 15.5 ps of skew, 9.7 ps of port skew and a
clock slew of 29 ps at TT. A second run with ``--only lvs,drc`` passed both on
the GDS, with the SRAM as a black box: the deck ran on 36 of the die's 170
windows, and its 31,809 markers lie in the 11 rules that stock blocks break too.
``make lane-equiv-routed`` proves the final netlist equal to the RTL with
``scan_en`` held at 0.

Not checked
-----------

The SRAM timing rests on its typical-only view. DRC saw a fifth of the die.
Antenna, power, IR drop and the RTL checks were not run. Utilization stays 2.1 points under the 54% that
the outline was sized for.
