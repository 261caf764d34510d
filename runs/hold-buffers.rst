hold-buffers: hold padding by class, and two of its causes
===========================================================

The routed top carried 6,726 hold buffers in 51,588 cells and each lane 2,689.
We counted them by what they pad with ``make checks-hold-buffers``
(``checks/hold_buffers.tcl``, described in ``checks/README.rst``), found two
causes in the clock tree stage and fixed them there. Most of what is left comes
from the repair on global routes.

Scan inputs
-----------

The chains were stitched by location after the first global placement, before
the tree existed. The tree builder clusters by location too, but with its own
boundaries, so more than half the hops of a chain went from one leaf buffer to
another (about 400 leaf changes in each lane chain of 767 flops). On the base
lane after the tree, at FF, the 2,772 hops within one leaf had at least +13.0 ps
of hold slack, while the 3,367 hops between leaves went down to -19.2 ps::

    FF 6139 ends
      same leaf  slack min 12.96  median 30.40  under 20 ps: 19
      diff leaf  slack min -19.21 median 19.29  under 20 ps: 1,795 (6 below 0)

Only 6 SI pins failed hold. The repair margin (20 ps in the lane, 15 ps at the
top), on top of the 8 ps hold uncertainty, made repair pad about 1,800 more.
The scan-mode constraints add nothing, because the SI hold check is the same in
both modes and repair runs in the functional one. The margins were left as
they are.

The clock tree stage of both levels now restitches the chains in clock-leaf
order (``flow/scan_order.tcl``). Each chain keeps its strip of flops, its length
to within one flop and its ends. A chain visits the leaf groups of its strip one
after another, climbing the west half and coming down the east half in the
lane, and by nearest group from lane 3's scan output at the top. Buffers that
repair had put into the old chains and that drive nothing afterwards are
removed. The early stitch stays, so that placement sees connected chains.

=============================  ================  ================
Chain figure                   stitched by       restitched by
                               location          leaf
=============================  ================  ================
lane, leaf changes a chain     317 to 587        21 to 25
lane, chain wire (sum, um)     19,316            11,342
top, leaf changes a chain      295 to 626        40 to 90
top, chain wire (sum, um)      14,106            20,708
=============================  ================  ================

The top's chains are 47% longer, because each leaf group is walked whole before
the next one. No lockup latch was added. The hop from lane 3's scan output into
the top's first flop of each chain has +44.0 to +124.5 ps of hold slack at FF,
and a latch would not pass the chain traces of ``checks/scan_shift.tcl`` and
``checks/floorplan_check.tcl``, which follow buffers, inverters and scan flops.

The first builds with the restitch failed the routed lane's equivalence proof
(``NOT-EQUIVALENT`` at ``park_data[13]``). The chain's end had been moved by
following the old last flop's fanout towards ``scan_out``, which also moved an
inverter that feeds logic (the D input of ``u_decode.decode_header[31]``). The
end is now found from the output backwards, through buffers that serve the
output alone (commit a894462), and the proof passes.

clk_reg to clk
--------------

``clk_reg`` reaches its registers through eight BUFx4 delay buffers at its
root and a short tree, while ``clk`` runs through a tree of ten levels with
long wires. The delay buffers were added until the configuration registers
stood 5 to 25 ps behind their neighbours on ``clk`` at SS. Cell delay shrinks
more from SS to FF than wire delay does, so the same delay left ``clk_reg``
ahead at FF (base, after the tree)::

    corner  cfg    neighbours  cfg_gap
    SS      395.0  382.8       +12.2
    FF      238.1  243.9        -5.8

With 5% derates on two trees that share no buffer, 455 of the 617 ``clk_reg``
to ``clk`` ends were under the 15 ps margin at FF and 73 failed. The delay is
now set at FF. Each buffer adds about 14 ps at FF and 25 ps at SS, and a later
``clk_reg`` costs the crossing setup at SS, so the loop stops at the low edge of
the window (5 ps). On the final build it stopped at +7.7 ps at FF (+31.6 ps at
SS), which left 143 ends under the margin and none failing. A trial that
stopped closest to the 15 ps target (one buffer more, +20.1 ps at FF) failed
setup at SS by 4.0 ps on ``u_cfg.g_lane[3].shift[0]`` into the write data of
reorder bank 1, so it was not kept.

SRAM inputs
-----------

The SRAM views ask for 50 ps of hold at every input. In the base top at FF, the
hook-up puts the clocks of the park SRAM and reorder bank 0 within 3 ps of the
mean register arrival (247.6 and 249.9 ps against 247.0 ps), and bank 1 20 ps
later (267.5 ps). The worst SRAM ends come from configuration registers clocked
at 240 ps, so the 50 ps hold time is the main cause and the hook-up adds only
bank 1's 20 ps. Nothing was changed for this class.

Results
-------

Hold buffers by class on each final database, from ``make checks-hold-buffers``:

==========  =====  ====  ========  ==========  =====  =========
Level       scan   SRAM  crossing  functional  total  instances
==========  =====  ====  ========  ==========  =====  =========
lane, base  1,910  416   0         363         2,689  28,510
lane, new   152    459   0         370         981    26,769
top, base   3,500  377   1,882     967         6,726  51,588
top, new    284    330   1,653     1,100       3,367  48,489
==========  =====  ====  ========  ==========  =====  =========

No buffer pads a lane input. The top's counts after the repair stage
(``12_repair``) show where the rest comes from:

===============  =====  =====  ========  ==========  =====
Top              scan   SRAM   crossing  functional  total
===============  =====  =====  ========  ==========  =====
base, 12_repair  1,949  194    668       374         3,185
new, 12_repair   223    253    379       380         1,235
===============  =====  =====  ========  ==========  =====

The repair on global routes (``flow/top/global_route.tcl``, not changed here)
sizes thousands of cells for setup and then pads hold to its 5 ps margin. In the
new build it found 113 ends under that margin and inserted 2,058 buffers, 1,274
of them in the crossing class, after which the crossing's worst hold at FF is
+39.7 ps. That step is now the main source of hold buffers at the top.

================================  ===============  ===============
Timing (final, flow reports)      base             new
================================  ===============  ===============
lane setup SS / hold FF (ps)      +67.3 / +13.0    +39.8 / +15.7
top setup SS / hold FF (ps)       +30.6 / +4.4     +26.9 / +11.8
top crossing hold SS / FF (ps)    +112.4 / +32.9   +115.5 / +39.7
lane utilization                  54.0%            53.4%
================================  ===============  ===============

The base figures are those of the databases in ``build/lane`` and
``build/bikaner_idx`` as found. The new lane is ``make lane-gds
lane-abstract`` and the new top ``make top-gds`` on its views, with ``LANE``,
``TOP`` and ``LANE_SHARE`` set to a build folder of their own and the lane's
views given to the top's settings. Both ran on the files of commit 2f70ab6 with
this work's flow files as of commit a894462, so the RTL change of 71b6b72 and
the lowered midway region of f1331f4 are not in them.

Checks on the new build
-----------------------

=========================  =====================================================
Check                      Result
=========================  =====================================================
``lane-equiv-routed``      EQUIVALENT
placed lane proof          EQUIVALENT (``9_detail_place``, unchanged by this work)
``checks-scan-lane``       pass, 8 chains of 767 or 768 flops
``checks-scan-top``        pass, 9 chains (3,985 to 3,990 and 807 flops),
                           stitching records matched flop by flop
``checks-crossing``        pass, worst hold +39.7 ps FF and +115.5 ps SS
                           (+32.3 and +58.3 ps the other way)
``checks-flat-timing``     pass. Functional hold +5.6 ps FF, scan-mode hold +0.3 ps
                           FF (base +2.5 and +2.5 ps)
``lane-check``             pass on ``9_detail_place``. On ``11_repair`` the chains
                           pass and only the placed-utilization limit fails,
                           which is meant for placement
=========================  =====================================================

The scan-mode hold of the flat timing is decided by the removal of
``rst_reg_n`` at its synchronizers, which no repair step sees, because the
functional constraints take hold from the reset pins out. One intermediate top
build failed it by 21.2 ps at FF and 32.2 ps at SS after placement repair had
buffered that net faster. The final build passes it by 0.3 ps.

Not checked
-----------

Sign-off was not run on these layouts. The top was not built with the restitch
alone, so its scan figures include the ``clk_reg`` change.

Repair on global routes
-----------------------

The hold repair of the global-route stage found 113 ends under its 5 ps margin
and inserted 2,058 buffers. We first suspected the two corners loaded in one
session, so we timed the ``12_repair`` database after ``global_route`` and
``estimate_parasitics -global_routing``, once with SS and FF loaded as the stage
loads them and once with FF alone:

==============================================  ============  ==========
FF hold, clk_reg to clk (617 ends)              SS and FF     FF alone
==============================================  ============  ==========
ends under 5 ps                                 96            16
ends under 0 ps                                 14            0
worst (``u_cfg.nw_line[378]/D``), ps            -1.68         +3.55
launch clock at ``g_word[11].word[26]/CLK``     229.42        231.07
capture clock at ``nw_line[378]/CLK``           282.94        279.36
==============================================  ============  ==========

The two sessions differ by a few ps, mostly in the delay of the clock gate
``u_cfg.u_copy_gate`` on the capture side (37.8 against 32.1 ps). The source
latency of ``clk_reg`` is 0 in both, because ``clk_reg`` is a port and its
generated clock has no path from ``clk``. The mix of corners is real but it is
not what drives the count. A trial stage that repaired hold in a session of its
own with FF alone still found 112 ends under the margin, inserted 2,068
buffers, and broke SS setup on the crossing by 34.7 ps, which that session
cannot see. It was not kept.

The cause is the repair itself. By default it keeps slack in hand at every end
that already meets its margin, so the whole crossing was padded for about 100
ends that were short by a few ps. The stage now passes the layout program an
option that pads only the ends under the margin (set in the program's hooks,
see ``tools/README.rst``). It inserts 142 buffers, and every end meets the
5 ps margin at FF after the repair.

=================================  ================  ================
Top, from the same ``12_repair``   before            after
=================================  ================  ================
hold buffers inserted at stage 13  2,058             142
hold buffers, final                3,367             1,451
crossing class, final              1,752             601
SRAM class, final                  422               255
instances, final                   48,489            46,573
setup SS / hold FF, stage 13       +29.8 / +14.0     +29.8 / +5.3
setup SS / hold FF, detail route   +26.9 / +11.8     +39.8 / +0.5
setup SS / hold FF, final          +26.9 / +11.8     +39.8 / +0.5
crossing hold SS / FF, final       +115.5 / +39.7    +71.3 / +25.7
routed ECO, SS and FF              no miss           no miss
=================================  ================  ================

Counts are from the stages' hold-buffer reports and slacks from their slack
reports. Stages 13 to 18 of the top were run with the layout program as make
runs them, four threads, on a copy of the ``12_repair`` database of the build
above, once with the stage as it was and once with this change, on the files
of commit 4538ca3. The run with the old stage reproduces that build's final
figures. The routed ECO found no hold miss at either corner in either run.

Hold at FF now ends at +0.5 ps on the routed top. That is enough, since the
routed ECO repairs any end under zero with one corner loaded. The margin was
left at 5 ps. ``make checks-hold-buffers``, ``checks-crossing``,
``checks-flat-timing``, the GDS and sign-off were not run on this build.
