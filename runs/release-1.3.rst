Release 1.3
===========

Release 1.3 is the design at commit 63c9fd8, built from a clean checkout by one ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` run, which wrote the sign-off record (``runs/signoff.csv``,
committed with this record). The lane's and the base's release bars (``signoff run --release``)
ran in the same build once their own record runs had ended. Against release 1.2 (``release-1.2.rst``) the RTL, the lane and
its flow did not change. The top's floorplan keeps placement out of the outer strips along the
eastern lanes, the repair on global routes leaves the two clock domains' crossings alone, the
routed ECO stage pads the input registers with a port hold margin and judges hold again on the
database it routed, the hand-off reads the finished build only, and the testbench tests the
fetch order at the ports.

The outer strips
----------------

Release 1.2's top had 2 gcell edges over the adjusted capacity in the north strip, at the
corner where the north-east lane meets the east column. Both north lanes send their park
outputs east along the strip's lowest rows, over the north-east lane, and turn south into the
east column at that corner towards the park SRAM. Placement packed park receivers and repeaters
into those rows (482 cells in an 18 um square at the corner). The south lanes, mirrored, do the
same along the south strip.

A soft blockage over the corner alone had cleared the strips in release 1.2's trial, but it moved
with every small change of the layout. We ran the top to global route with each of these, in
order (own builds, reports ``13_global_route.regions.txt``; edges over the adjusted capacity):

==================================================  ===========  ===========  =======  ============
Keep-out                                            north strip  south strip  channel  east column
==================================================  ===========  ===========  =======  ============
release 1.2, none                                   2            0            0        --
north strip, last 46 um of the north-east lane      2 (x 255)    0            0        4
north strip, whole north edge of that lane          0            0            0        1
the same, another build of the repair               0            2 (x 346)    0        0
outer strips of both eastern lanes (released)       0            0            0        0
==================================================  ===========  ===========  =======  ============

The builds are rows top-r7 to top-r12 of the run table (top-r12 is the released layout). Over
the last 46 um the overflow moved 45 um west along the same rows. With the north edge
covered, the first route already had an edge at the south-east corner, and one build of the
repair left 2 there. The released floorplan (``flow/top/regions.tcl``, ``corner_lanes`` and
``corner_reach`` in ``flow/top/settings.tcl``) keeps global placement out of the outer strip's
6.6 um next to each eastern lane, along the lane's whole outer edge and 14 um into the east
column, and out of the column's first 9.4 um next to the corner. The boxes come from the lanes'
placement by query, and the flow stops if one would reach an SRAM's halo. ``make top-check``
(``checks/top_floorplan_check.tcl``, a CI step) holds the placed top's soft blockages, the
channels' and these, to the plan's figures.

In the record run the base's global route has no edge over the adjusted capacity anywhere, and
the ECO revision's fetch stage, whose incremental global route now writes its own congestion
report, has none either (``make checks`` and ``make eco-checks``)::

    overflow north strip horizontal: 0 gcell edges over capacity by 0 tracks (13_global_route): PASS
    overflow north strip vertical: 0 gcell edges over capacity by 0 tracks (13_global_route): PASS
    overflow channel horizontal: 0 gcell edges over capacity by 0 tracks (13_global_route): PASS
    overflow channel vertical: 0 gcell edges over capacity by 0 tracks (13_global_route): PASS
    overflow south strip horizontal: 0 gcell edges over capacity by 0 tracks (13_global_route): PASS
    overflow south strip vertical: 0 gcell edges over capacity by 0 tracks (13_global_route): PASS
    (make eco-checks)
    overflow north strip horizontal: 0 gcell edges over capacity by 0 tracks (14_fetch_south): PASS
    overflow south strip horizontal: 0 gcell edges over capacity by 0 tracks (14_fetch_south): PASS
    overflow channel horizontal: 0 gcell edges over capacity by 0 tracks (14_fetch_south): PASS

Hold buffers
------------

The trial layout of release 1.2 with a corner blockage had 1,136 hold buffers against 833,
because the repair on global routes padded 457 ends against 238. Counted by class on each final
database (``make checks-hold-buffers``):

============================================  =====  ====  ========  ==========  =====
Top, final database                           scan   SRAM  crossing  functional  total
============================================  =====  ====  ========  ==========  =====
release 1.2 (d620259)                         211    196   12        414         833
north edge covered, no other change (flow's   --     250   214       --          1,128
own report)
both outer strips, ``clk_reg`` delay on       188    181   61        279         709
global routes (two buffers)
the same, one buffer                          189    180   40        281         690
both outer strips, crossings out of the       186    180   19        281         666
repair on global routes (released)
ECO revision (released)                       186    180   19        272         657
============================================  =====  ====  ========  ==========  =====

The flow's own report (``reports/18_final.hold_buffers.txt``) counts by the path through each
buffer, so its classes are not the check's. The class that grew
was the crossing from ``clk_reg`` to ``clk``. The clock tree stage sets the ``clk_reg`` root
delay on placement estimates, and the repair on global routes times the same tree on its global
routes, where the ``clk`` registers come out much later. On the record's base at FF (flow
reports ``*.clocks.txt``, mean arrival in ps):

=====================  ===============  =============  ==================
Stage                  ``clk`` regs     ``clk_reg``    worst crossing hold
                                        regs           ``clk_reg`` to ``clk``
=====================  ===============  =============  ==================
clock tree estimate    255.5            279.9          +23.0
global-route estimate  281.4            287.4          +0.9
extracted (final)      240.3            276.0          +35.9
=====================  ===============  =============  ==================

The global-route estimate puts the ``clk`` registers 26 ps later than the clock tree's estimate and 41 ps later than the extracted wires, while ``clk_reg``'s short tree moves by 8 and 11 ps. With the north edge alone covered, the repair on global routes padded 210 crossing
ends that the extracted wires then gave 40 ps of hold at FF. Setting the root delay again on the
global routes removed that padding, but on the extracted wires the reverse crossing (``clk`` to
``clk_reg``) fell to -0.5 ps, and the routed ECO stage padded it with 29 more buffers (40 in the
class). The released flow leaves both crossings out of the repair on global routes (a hold false
path between the two clocks in that session only, removed after it), since their hold is set by
the root delay and the routed ECO stage times them on extracted wires. In the record both keep
+35.9 and +15.4 ps at FF (``make checks``), the routed stage padded none of them, and the
crossing class is 19 against release 1.2's 12. The crossing check counts 13 hold buffers on the
reverse crossing's paths, all put there by the repair after the clock tree, and 8 on the
``clk_reg`` to ``clk`` paths, put there by the repair on global routes for other ends of the same
paths. The scan and functional classes are smaller than in release 1.2.

Port hold as sign-off judges it
-------------------------------

On release 1.2's trial layout, sign-off read -6.0 ps of hold at SS at ``fetch_rdata[122]`` of
the ECO revision where the ECO's hold stage had read +1.4 ps. The stage had judged its input
database, and sign-off's timer chose another reference register for the port budgets.

The routed ECO stage of both revisions (``flow/top/eco.tcl``) now judges hold again on the
database it routed and saved, with extracted wires, and prints it (``eco SS: routed worst hold
...``). A stage that leaves a miss there runs once more on its own database (``eco_again`` in
``flow/top.mk``); in the record none did. The registers behind the input pins (1,325) are padded
to the SDC's 8 ps of hold uncertainty plus a port hold margin.

The margin comes from the gap between the layout tool's port slacks and sign-off's on the final
databases, measured by ``checks/port_slacks.tcl`` and ``checks/port_gap.py`` (the two steps of
``make port-gap``) against sign-off's endpoint reports (``timing/func/CORNER/sta.tsv``): the
base's from the record run, and the ECO revision's from a run of sign-off's ``timing`` group on
the same layout (GDS checksums equal), which passed. The gap is the layout tool's slack less
sign-off's, functional mode, in ps:

============  =======  ======  ===========  ===========  ===========  ===========
Group         Pins     Check   Base SS      Base FF      ECO SS       ECO FF
============  =======  ======  ===========  ===========  ===========  ===========
``query_*``   inputs   setup   +9.7         +7.7         +3.3         +4.3
``query_*``   inputs   hold    +3.6         +3.2         +3.5         +3.7
``query_*``   outputs  setup   -34.8        -19.2        -36.7        -21.5
``query_*``   outputs  hold    -46.8        -29.7        -45.4        -27.4
``result_*``  inputs   setup   -6.5         -0.8         -5.5         +0.1
``result_*``  inputs   hold    +3.3         +2.1         +2.2         +2.0
``result_*``  outputs  setup   -27.0        -14.6        -14.3        -10.3
``result_*``  outputs  hold    -29.3        -17.8        -29.8        -17.7
``fetch_*``   inputs   setup   +4.2         +3.4         +3.6         +2.9
``fetch_*``   inputs   hold    +4.4         +2.2         -0.7         -0.8
``fetch_*``   outputs  setup   -32.3        -22.5        -34.5        -19.3
``fetch_*``   outputs  hold    -27.4        -16.8        -31.3        -18.7
``cfg_*``     inputs   setup   -8.7         -6.4         -9.0         -6.3
``cfg_*``     inputs   hold    +4.2         +1.8         +4.1         +2.0
``cfg_*``     outputs  setup   -24.3        -13.8        -24.1        -13.9
``cfg_*``     outputs  hold    -19.3        -11.8        -19.1        -11.9
============  =======  ======  ===========  ===========  ===========  ===========

At the output pins sign-off reads more hold than the layout tool, by 12 to 47 ps, so they need
no margin. At the input pins it reads up to 4.4 ps less (base, ``fetch_*`` at SS). On the layouts built while this
release was worked out (base and ECO revision, before the record), the largest input hold gap
was +6.7 ps (ECO, ``result_*`` at SS), and the margin was set once at 10 ps, over that gap with
about 3 ps to spare (``port_hold_margin``). At the input pins the setup gap reaches +9.7 ps
(base, ``query_*`` at SS), inside the setup margin of 20 ps that repair aims at.

The SDC reads the reference register with ``at_mean_arrival``, as ``signoff help timing``
describes, and both the layout tool and sign-off leave the lanes, as macros, out of the mean.
The remaining gap is the two timers' own parasitics and delay calculation. The flat check
(``make checks``) times the lanes flattened, so its mean includes the lanes' registers and its
reference register can differ from sign-off's; it is not used for the margin.

Hand-off beside sign-off
------------------------

In release 1.2 a ``make handoff`` run beside a whole sign-off run copied ``final.def`` again
while ``frozen`` read it, and that run erred. ``make handoff`` now builds no layout: it checks
that each input exists (naming the target that writes it), writes the top's views and its logs
in ``build/handoff/work/`` and the delivered files in ``build/handoff/``, and nothing else
(commits 27b50ab and 3e63360). Every copy that sign-off reads (``final.def``, ``final.gds`` and
the netlists of both levels) is written only when its content changed, and by rename (commit
3f99759), so a make of a finished build never rewrites one under a run. ``make signoff`` runs
the layouts, then the hand-off, then the sign-off runs, one after another.

The fetch order at the ports
----------------------------

The bench gained two runs, chained after ``flood`` with ``+then`` so that sign-off keeps twelve
(commit fbb4b36):

* ``grant_order`` holds every fetch ID with eight bursts of lanes 2 and 3, takes a lane 0 and a
  lane 1 query two cycles apart, and releases the oldest held burst at each offset from -16 to
  +8 cycles of the first query's handshake (25 cases). The first park's ``fetch_araddr`` must
  come first at every offset. Four more trials check that a refetch is requested ahead of an
  older first fetch.
* ``park_full`` orphans eight held bursts by a core reset and then sends the flood queries. The
  west port takes 65 queries (64 park entries and the input register) and stays closed for 400
  cycles, and after the orphans are answered all 512 queries are taken and answered correctly.

On hand-mutated RTL copies, mutant 97 (``!queue_any`` stuck at 1 in the direct path's condition,
``rtl/idx_fetch.sv``) fails ``grant_order`` at offsets -4 and -3, and a first fetch offered over
a refetch fails all four refetch trials. A park write that does not wait for a free entry
together with a 65th reservation (fault ``write_past_full`` in ``checks/grant_mutants/``, commit
b5d7446) makes ``fetch_queue_no_overflow`` fail, so ``make grant-assertions`` now sees all eleven
assertions fail. Alone, the park write fault cannot reach a 65th park, so that assertion cannot
fail from it.

``+seed`` now seeds every generator of the bench (fetch memory, west driver, result port), each
from its own stream number. The workload run on the bench's stream, compiled by the simulator
from a clean checkout of the commit before the bench change (c93d241) and of the release
(``--x-initial unique``, ``+verilator+rand+reset+2``), and in sign-off's own runs of the top:

==============================================  ==========  ==========  ==========
Run                                             lookups     admitted    cold start
                                                per kcycle  per kcycle  per kcycle
==============================================  ==========  ==========  ==========
before, default seed, ``+seed=1`` and ``2``     995.7       996.0       959.5
after, default seed                             995.7       996.0       959.5
after, ``+seed=1``                              995.9       996.1       959.5
after, ``+seed=2``                              995.7       996.0       959.5
sign-off's run, release 1.2                     995.9       996.1       959.5
sign-off's run, release 1.3                     995.9       996.1       959.5
==============================================  ==========  ==========  ==========

Before, ``+seed`` changed no figure. Every run ended ``BENCH PASS``. Stream 301 stays at
988.6, under the goal of 990; its fix (the ID freed at the last beat, with the outcome store in
resolve of design review items L1, L2 and L4) is not in this release.

The record run
--------------

The run on a clean checkout of 63c9fd8 started at 23:24:25 UTC. Its layouts were those of the
working build, whose stages had run from the same files, so every stage reported its inputs
unchanged and the run went on to the hand-off and the sign-off runs::

    signoff: idx_lane ended 00:06:02 UTC
    SIGNOFF PASS idx_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    signoff: bikaner_idx ended 02:07:24 UTC
    SIGNOFF PASS bikaner_idx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    (the ECO revision's run, started at 02:07 UTC, had not ended when this record was written)

``lock`` is not applicable in a checkout outside the project's workspace. The top's run took two
hours against 56 minutes in release 1.2: for its first half hour CI ran beside it, and its
``mutants`` group ran the two new bench runs on every mutant.

Main figures (``build/signoff/<level>/report.json``; (1) is from a run of the ECO revision's
``timing`` group alone on the same layout, ``--only timing``, which passed):

==============================  =============  =============  ===============
Figure                          ``idx_lane``   base top       ECO revision
==============================  =============  =============  ===============
setup slack, func SS            +65.1 ps       +44.9 ps       +44.3 ps (1)
hold slack, worst corner        +15.0 ps FF    +3.7 ps FF     +3.8 ps FF (1)
placed cells                    24,486         43,282         --
synthesized cells               21,080         34,144         34,144
power on the workload, TT       28.0 mW        148.2 mW       --
static IR drop                  0.14%          1.24%          --
mutants caught                  27 of 30       29 of 30       --
==============================  =============  =============  ===============

The base's hold slack at FF is +3.7 ps against +9.3 ps in release 1.2: the routed ECO stage
repairs only misses, and the routed stage found none in this layout. The bench figures of the
top's run, at sign-off's seed: ``lookups_per_kcycle`` 995.9, ``cold_lookups_per_kcycle`` 959.5,
``admitted_per_kcycle`` 996.1, loaded latency median 381, p99 408 and max 414 cycles,
``latency_cycles`` 25, ``lookups_per_kcycle_rt150`` 881.5, ``grant_order_cases`` 29,
``park_full_taken`` 65, ``park_full_stall_cycles`` 400 and ``core_reset_first_result_cycles``
310.

Mutant survivors: in the top, 15 only (``u_lane1.scan_out[2]``, a lane's scan output that the
bench cannot see); mutant 97 is caught. In the lane, 8 (scan), 15 and 91 (the lane's result
register when no result leaves, which nothing marks valid) and 28 (bit 3 of a fence byte that no
decision reads), as in release 1.0.

The ECO revision
----------------

The ECO revision was rebuilt by its scripts on the new base's final database, with the same
frozen items (the flow's log)::

    eco fetch: 0 tracks over the adjusted capacity at global route, 0 edges over the real tracks
    eco fetch: cells added 128, moved 202, resized 69, removed 219; nets routed again 642
    eco SS: 10 ps of port hold margin on 1325 input registers
    eco SS: worst hold -19.289 ps, 22 cells added, 44 nets routed again
    eco SS: routed worst hold 5.252 ps
    eco FF: 10 ps of port hold margin on 1325 input registers
    eco FF: worst hold -4.168 ps, 1 cells added, 2 nets routed again
    eco FF: routed worst hold 3.670 ps

Its whole sign-off run in the record had passed these groups by 03:12 UTC, after 61 minutes:
``size``, ``structure``, ``design``, ``crossings``, ``equiv``, ``frozen`` (7 of 7), ``rtl``,
``coverage``, ``lvs``, ``bench``, ``placement``, ``grid``, ``power``, ``electrical``,
``parasitics``, ``slack`` (45 of 45), ``corners``, ``macros``, ``gatesim``, ``ir``,
``exceptions``, ``clocks``, ``constrained`` and ``sdc``, and none had failed. ``routing``,
``mutants``, ``drc``, ``goals`` and ``record`` were still to come, so it has no verdict here,
and its changed-cell count against the base (``eco_cells_changed``) and its record figures are
not in this release's record (``runs/signoff.csv`` keeps release 1.2's for this revision).

``make eco-checks`` passed on this layout in the same build before the record run (flat timing
+13.2 ps setup at SS and +8.0 ps hold at FF, query and result budgets 520 and 550 ps, overflow
none), and ``make eco-latency`` and ``make top-latency`` gave 25 cycles (``latency_cycles``) and
36 (``seven_latency_cycles``) with ``BENCH PASS``. Its hold buffers by class are in the table
above.

Release bars
------------

The lane's bar ran in the record's clone from 01:53 UTC, after the lane's record, and passed::

    PASS  record       48 of 48 items passed, 0 s
    SIGNOFF PASS idx_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The base's bar started at 02:08 UTC, after the base's record, and had passed every group it had reached (23 of them, ``record`` not yet among them) when this record
was written, without a verdict yet. Both ran beside the
ECO revision's record run, each with its own output folder, on layouts that nothing wrote any
more; the ECO revision's bar could not start, since its record had not ended.

Hand-off
--------

``make handoff`` in the record run wrote 51 files in ``build/handoff`` at 63c9fd8, and the
port slacks of the written SDC agree with the project's (``handoff sdc: PASS``). Checksums of the
layouts (SHA-256, first 12 digits)::

    base/bikaner_idx.gds        85ef69fbc35a...
    eco/bikaner_idx.gds         8491c761940e...
    idx_lane/idx_lane.gds       656b6766616b...

The lane's GDS keeps release 1.0's checksum.

CI
--

``.ci/run`` on a clean checkout of 4c4ae31 (the released design and flow, with the checks'
documents), with an empty home folder, passed all eight steps in 1,580 s (26 min), against the
aim of 20 minutes. It ran beside the record run's lane sign-off, which took the other cores, and
its step times were: model test 20 s, cases 46 s, sign-off's lock, design, bench, coverage and
mutants on the top 713 s, the same on the lane 153 s, the lane flow 83 s, the early runs 174 s
(lane) and 388 s (top), and the new top floorplan check 2 s. The top's sign-off step grew with the
two new bench runs and the mutants that run them.

Not run, and open
-----------------

* The ECO revision's whole sign-off run and its release bar did not end within this release's
  time (see The ECO revision); ``make signoff`` therefore also did not reach its own checks at
  the end of that run. ``make checks`` and ``make eco-checks`` passed on the same layouts in the
  same build before it.
* The base's release bar had not ended when this record was written (no group failed).
* The flat check's port slacks are not sign-off's (see Port hold as sign-off judges it).
* The crossing class of hold buffers is 19 against release 1.2's 12 (13 from the repair after
  the clock tree on the reverse crossing).
* CI took 26 minutes against its aim of 20, measured beside the record run.
* Stream 301 of the workload's mix stays at 988.6 lookups per thousand cycles; the change that
  would raise it is deferred (design review N6).
