lane-r2: lane outline and worst paths at placement
=================================================

The outline comes from the placed cell area of ``lane-r1``'s netlist. Taps, end
caps and the scan flops bring the standard cells to 3,435 um2. The plan allows
16% on top of that for the clock tree, hold buffers and repair, and the SRAMs add
4,213 um2 of LEF area::

    routed area = 3,435 x 1.16 + 4,213 = 8,198 um2
    core        = 8,198 / 0.54         = 15,181 um2

We kept 360 rows (97.2 um, so the SRAMs' 84 um leave a strip of rows above and
below) and took 2,885 sites (155.79 um), a core of 15,143 um2 in a die of
157.95 x 99.36 um. The floorplan check reads 50.5% placed and 54.1% expected
after routing. The lane is 10 um wider than the plan's 148 um because the SRAM
gaps carry rows.

Results
-------

=====================  =========
Figure                 Value
=====================  =========
standard cells         18,721 (2,632 taps and end caps besides)
SLVT                   1.7%
WNS / TNS              +76.9 ps / 0
worst hold (ideal)     -8.0 ps
scan chains            8, of 725 to 726 flops, on ``clk``
=====================  =========

Worst paths
-----------

Of the 39 worst endpoints in the report, 32 are separator rebuild registers, 5
are compare registers and 2 are ``u_select.loop_leaf_number``:

* P1 to P2, ``u_read.node_line`` to ``u_decode.decode_value``: the separator
  rebuild. The worst path passes an inverter, a hold-size buffer and then a chain
  of ten AO21/AO32/AO332 cells, the prefix scan that carries known bytes from one
  separator to the next (+76.9 ps).
* P2 to P3, ``u_decode`` to ``u_compare.compare_below`` and
  ``u_compare.compare_fence_f`` (+74.6 ps and +79.0 ps).

Two other groups have less room than their slack suggests, because the clock tree
and hold padding are still to come:

* P0 into the SRAM address: ``u_entry.reinj_message[12]`` through an AND chain
  (AND4, AND5, AND5, AND3) and the address choice into ``addr_in[0]`` of the
  eastern SRAM, arriving at 789 ps against 920 ps (+130.9 ps). The SRAM inputs
  need about 50 ps of hold at every corner, and buffers for it lengthen this path.
* Lane inputs to the entry queue, ``entry_valid`` to ``u_entry.entry_q``
  (+131.1 ps after the 550 ps outside the lane).

The SRAM read, from ``clk`` to ``node_line``, arrives at 261 ps (240 ps of it the
derated SRAM) and has 668 ps to spare.

Not checked: clock tree, hold, routing and extraction.
