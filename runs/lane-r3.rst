lane-r3: the landed lane RTL, its outline and worst paths
========================================================

This is the first run of the lane RTL as committed, from a clean export of the
repository. Synthesis gave 18,499 standard cells with 5,991 registers and 11
clock gates, 7,128 um2 with the SRAMs' Liberty area, and 0.5% SLVT.

Outline
-------

The placed cells of this netlist came to 3,594 um2 in the ``lane-r2`` outline
(taps, end caps and scan flops included), 159 um2 more than before, which put the
expected routed utilization at 55.4%. We sized the core again from this netlist::

    routed area = 3,594 x 1.16 + 4,213 = 8,382 um2
    core        = 8,382 / 0.54         = 15,522 um2

That is 2,957 sites by 360 rows, a core of 159.68 x 97.2 um (15,521 um2) in a
die of 161.84 x 99.36 um. The floorplan check reads 50.0% placed and 53.7%
expected after routing. The lane is 14 um wider than the plan's 148 um, so the
top's cluster of four grows by 28 um in x.

Results
-------

==========================  ==========================================
Figure                      Value
==========================  ==========================================
standard cells              19,133 (2,632 taps and end caps besides)
SLVT                        5.7% (repair chose SLVT where it sized up)
WNS / TNS                   +73.6 ps / 0
worst hold (ideal clocks)   -7.2 ps
max legalization move       8.8 um
scan chains                 8, of 748 to 749 flops, on ``clk``
proofs                      synthesized and placed netlists equivalent
==========================  ==========================================

Worst paths
-----------

The target, WNS no worse than -50 ps at placement, is met with 124 ps to spare.
The paths that will lose most when the tree, hold buffers and routing come are:

* P1 to P2, ``u_read.node_line[49]`` to ``u_decode.decode_value[121]`` (+73.6 ps):
  the separator rebuild. After the node register and its decode (an AND2 and two
  NANDs) the path is a chain of twelve OA332/AO32 cells, one for each separator,
  that carries the predecessor's known bytes forward. The chain takes 667 ps of
  the path. It is written as a ripple in the RTL, and a prefix tree over the eleven
  separators would take it to four or five levels. ``decode_known`` has the same
  chain (+81.1 ps).
* P2 to P3, ``u_decode`` to ``u_compare.compare_below[0]`` (+119.3 ps) and 19 of
  the 40 worst endpoints in ``u_compare.compare_fence_f``.
* Control at P5 and P0, ``u_exit.park_busy`` (+120.2 ps, from ``rst_n`` after its
  550 ps outside the lane) and ``u_entry.restart`` (+122.1 ps).
* P0 into the SRAM address, ``u_entry.reinj_message[9]`` through an OR5 chain and
  the address choice to ``addr_in[7]`` of the eastern SRAM (+202.0 ps). The SRAM
  inputs need about 50 ps of hold later, which comes out of this.

The SRAM read to ``node_line`` arrives at 266 ps and has 662 ps to spare.

Not checked: the clock tree, hold, scan shift mode, routing and extraction. The
SRAM timing is the typical-only view with 10% derate, so every figure here is an
estimate.
