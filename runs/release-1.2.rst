Release 1.2
===========

Release 1.2 is the design at commit d620259, built from a clean checkout by one ``make
signoff THREADS=8 SIGNOFF_FLAGS=--record`` run, which wrote the sign-off record
(``runs/signoff.csv``, committed as f02ceda). The release bars (``signoff run --release``)
were then run on each level in the same build, one level at a time, after the clone was brought to
the commit of the record. Against release 1.1 (``release-1.1.rst``) the fetch grant takes
refetches first (commit 9097436, run record ``top-grant-rtl``), the park buffer's assertions are
written as plain boolean properties (db48f3d), and the top's clock tree adds the ``clk_reg`` root
delay until the worst ``clk_reg`` to ``clk`` end has the 15 ps hold margin at FF (478bbd7). The
lane's RTL, constraints and flow did not change. The testbench and the test cases are release
1.1's.

Grant order and the sustained rate
----------------------------------

The workload run and the ``slow_fetch`` run on the bench, at a 100-cycle round trip (150 in
``slow_fetch``), before (arrival order, commit 76e809d) and after (refetch first, commit 9097436).
Streams 101 to 401 are the workload case drawn at another seed offset by ``python3
model/gen_cases.py --workload-stream OFFSET --out DIR``, which gives the committed case byte for
byte at offset 1. The bench ran from each stream's folder in the compiled two-state simulator
with assertions on, from the random initial state that the make include gives it.

=====================  ======  =====  =====  =====  =====  =====  ==========
Figure                 Grant   1      101    201    301    401    slow_fetch
=====================  ======  =====  =====  =====  =====  =====  ==========
lookups per kcycle     before  991.3  994.3  993.9  982.0  983.3  860.6
                       after   995.7  997.4  995.2  988.6  993.1  881.5
admitted per kcycle    before  991.3  994.2  993.9  982.2  983.7  912.7
                       after   996.0  997.3  995.2  988.8  993.5  938.4
cold start per kcycle  before  954.9  947.0  929.1  966.2  963.3  \--
                       after   959.5  958.6  934.6  966.2  963.6  \--
full-key per kvisit    both    16.94  16.86  16.83  17.36  16.85  \--
latency median         before  383    382    376    383    375    404
                       after   378    380    376    380    375    403
latency p99            before  445    432    421    529    498    536
                       after   408    397    408    478    413    528
latency max            before  473    437    500    645    524    536
                       after   415    420    480    509    461    528
=====================  ======  =====  =====  =====  =====  =====  ==========

Latencies are loaded latencies in cycles. Every stream gains, by 1.3 to 9.8 lookups per 1,000
cycles, and ``slow_fetch`` by 20.9. Stream 301 stays below 990 at 988.6. It has the most full-key
visits of the five, so its eight IDs are busy longest (5.25 on average against 5.05 to 5.08 on
the others), and the window model puts it at 991.5, 2.9 above the bench. The model's figures for
the three rules, on the same streams:

=========================================  =====  =====  =====  =====  =====
Rule (window model)                        1      101    201    301    401
=========================================  =====  =====  =====  =====  =====
arrival order                              993.7  995.7  994.7  987.6  985.5
refetch first                              996.9  998.4  996.7  991.5  995.1
refetch first, ID freed at the last beat   996.5  998.7  997.2  994.0  994.7
=========================================  =====  =====  =====  =====  =====

Freeing the ID at the last response beat was reviewed before any RTL by a reviewer who saw only
the requirements, the two specifications and the planned change (design review, L1 to L10). The
review left three high findings: the next grant of the freed ID overwrites the table row from
which resolve still forms the re-injection or result (L1), the burst's running state races a new
burst on the same ID (L2), and a row held for resolve in the ID table would outlive a core reset
(L4). Their fix is an outcome store of two entries in resolve, in the core domain, with the ID
freed in the cycle of the copy, and the reviewer also found that the model's 994.0 assumes
neither that store nor the stall of ``fetch_rready`` while it is full (L3). The change was not
built in this release: the fix is new RTL in resolve, the protocol models must first be extended
with it (L8), and the model's gain for it is not yet known with the store in place.

The twelve runs of the bench pass on the new RTL from random initial state (simulator seeds 1 and
3) and from zero. Figures of other runs that moved: ``fetch_error_results`` 278 to 296 in
``directed``, ``flood_lookups_per_kcycle`` 66.1 to 60.5, ``restarts`` 402 to 713 and
``commit_held_seen`` 4,343 to 2,181 in ``update``, ``dropped_queries`` 465 to 456 in
``core_reset``. None of these runs has a limit on them.

Grant assertions
~~~~~~~~~~~~~~~~

``make grant-assertions`` applies ten deliberate faults (``checks/grant_mutants/``) to a copy of
the RTL and requires the ``directed`` run to fail on the assertion named for each, with the
unmutated RTL passing. Ten of the eleven assertions of the grant are seen to fail. No fault
reaches ``fetch_queue_no_overflow``, because no run holds more than 62 of the 64 park entries
and a broken count trips ``fetch_queue_holds_written`` first. ``fetch_queue_count_limit`` and
``fetch_queue_no_underflow`` fail only in the same cycle as another assertion. The check was seen
to fail once, with two entries naming the wrong assertion.

Sign-off's simulator refused the first form of four of these assertions, an ``and`` between two
implications, so the top's bench did not build in sign-off's design check (``Unsupported: and (in
sequence expression)``), although the project's own simulator had run them. They are now plain
boolean properties with the same names (db48f3d), and the record run started again from that
commit.

Synthesis
~~~~~~~~~

The top's own logic after synthesis, counted by unit with ``flow/cell_breakdown.tcl`` on the
floorplan database (each gate goes to the unit of the first register behind it):

==================  =============  =============
Unit                Release 1.1    Release 1.2
==================  =============  =============
``u_reorder``       11,795         11,869
``u_park``          4,179          7,808
``u_resolve``       6,954          6,911
``u_cfg``           4,342          4,338
``u_query_in``      1,749          1,726
``u_fetch``         1,009          1,037
ports and others    444            455
top's own logic     30,472         34,144
==================  =============  =============

Sign-off's bar is 1.5 times the locked 26,000, that is 39,000 cells.

The ``clk_reg`` to ``clk`` crossing
-----------------------------------

In release 1.1 the crossing carried 383 hold buffers on its 529 endpoints (385 by the crossing
check) and kept +103.8 ps of hold at SS and +35.2 ps at FF. The buffers all came from the repair
after the tree (``12_repair``), in the functional mode at FF. The tree stage had balanced the
mean arrival of the configuration registers against their 694 ``clk`` neighbours at FF, and
stopped at the low edge of its window (+6.9 ps in release 1.1, +11.0 ps on the new RTL). The
means were balanced, but the node-write line registers (``u_cfg.nw_line``, on ``clk``) stood up
to 25 ps after the configuration words that feed them through one inverter. On the new RTL, at
the tree stage, 10 of the 529 ends were under the 15 ps margin at FF (worst +8.7 ps), 11 after
setup repair, and the hold repair then padded 296 ``nw_line`` ends and 305 crossing ends in all.
Loading the slow corner with the fast one changed nothing here: the crossing's FF hold read the
same with FF alone. ``clk_reg`` is a port, so no divider sits inside the block.

The root delay now goes in until the worst crossing end has the repair's margin at FF (one
buffer more, 12 in all), and the mean-based window is gone from the settings. Crossing figures of
the top on the same RTL (flow reports, ``reports/*.hold_buffers.txt``):

=========================================  ===============  ===============
Figure                                     mean balanced    worst end
=========================================  ===============  ===============
root delay buffers                         11               12
mean gap at FF / SS after the tree         +11.0 / +41.6    +25.0 / +65.6
crossing hold buffers after repair         305              0
crossing hold buffers, final database      328              3
all hold buffers, final database           996              833
crossing hold SS / FF, final (ps)          +106.2 / +37.9   +101.2 / +38.8
crossing setup SS, final (ps)              +104.9           +78.7
top setup SS / hold FF, final (ps)         +60.1 / +6.7     +48.3 / +8.9
=========================================  ===============  ===============

The crossing's hold at FF stays near +38 ps in both builds: after routing, the ``clk`` tree comes
out faster than its estimate while ``clk_reg``'s short tree does not, so the gap grows from
+25.0 to +38.5 ps at FF. That is the clock offset, not buffers.

The record run
--------------

Two earlier starts of the record run were stopped: sign-off's simulator refused the first form of
the park buffer's assertions (see Grant assertions), found by a partial run in the working build
before the top's check began. The run on a clean checkout of d620259 started at 07:20:15 UTC and
ended at 09:47:37 UTC (2 hours 27 minutes)::

    signoff: idx_lane ended 07:47:15 UTC
    SIGNOFF PASS idx_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    signoff: bikaner_idx ended 08:43:31 UTC
    SIGNOFF PASS bikaner_idx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    signoff: bikaner_idx_eco ended 09:45:44 UTC
    SIGNOFF PASS bikaner_idx-eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    signoff: ended 2026-12-24 09:47:37 UTC
    signoff: FAIL ( checks )

``checks`` failed on the project's own overflow target (below). ``lock`` is not applicable in a
checkout outside the project's workspace.

Main figures of the three runs (``build/signoff/<level>/report.json``):

==============================  =============  =============  ===============
Figure                          ``idx_lane``   base top       ECO revision
==============================  =============  =============  ===============
setup slack, func SS            +65.1 ps       +45.4 ps       +33.7 ps
hold slack, worst corner        +15.0 ps FF    +9.3 ps FF     +10.3 ps FF
placed cells                    24,486         43,330         43,277
synthesized cells               21,080         34,144         34,144
power on the workload, TT       28.0 mW        148.5 mW       148.5 mW
static IR drop                  0.14%          1.25%          1.25%
mutants caught                  27 of 30       29 of 30       29 of 30
lines / branches covered        100 / 100%     99.9 / 99.8%   as the base
router and DRC violations       0 / 0          0 / 0          0 / 0
==============================  =============  =============  ===============

The bench figures of the top's run, at sign-off's seed: ``lookups_per_kcycle`` 995.9,
``cold_lookups_per_kcycle`` 959.5, ``admitted_per_kcycle`` 996.1, loaded latency median 381,
p99 408 and max 414 cycles, ``latency_cycles`` 25, ``lookups_per_kcycle_rt150`` 881.5,
``core_reset_first_result_cycles`` 225. The gate-level runs passed.

Mutant survivors: in the lane, 8, 15, 28 and 91, as in release 1.0. In both revisions of the
top, 15 (a lane's scan output) and 97 (``!queue_any`` stuck at 1 in the direct path's condition,
release 1.1's 96). Release 1.1's 18 and 98 are caught by the later ``core_reset`` test.

The lane
--------

The lane's GDS checksum in this build is release 1.0's and 1.1's::

    656b6766616ba720d883cfd0656caa56322258fcb704fb6723dfcbc60d2aa59d  build/idx_lane/final.gds

Its sign-off figures equal release 1.1's.

The ECO revision
----------------

The ECO revision was rebuilt by its scripts on the new base's final database, with the same
frozen items (the flow's log)::

    eco fetch: cells added 141, moved 197, resized 58, removed 202; nets routed again 621
    eco SS: worst hold -1.923 ps, 5 cells added, 10 nets routed again
    eco FF: worst hold -2.562 ps, 3 cells added, 6 nets routed again

Sign-off counts 640 changed cells against the base (``eco_cells_changed``, at most 4,127), and
``frozen`` passes 7 of 7. ``make eco-latency`` and ``make top-latency`` in the same build gave 25
cycles (``latency_cycles``) and 36 (``seven_latency_cycles``) with ``BENCH PASS``.

Own checks
----------

``make checks`` and ``make eco-checks`` in the same run (excerpts)::

    scan shift: PASS (8 chains, 834 edges)
    scan shift: PASS (9 chains, 4200 edges)
    four-state: PASS
    flat func SS setup: worst 49.0 ps: PASS
    flat func FF hold: worst 4.5 ps: PASS
    flat scan_shift FF hold: worst 4.5 ps: PASS
    bikaner_idx slvt: 4759 of 50664 cells, 9.4%, limit 25% (18_final): PASS
    crossing clk_reg to clk SS: 529 endpoints, worst hold 101.2 ps, 3 hold buffers on them, extracted parasitics (18_final): PASS
    crossing clk_reg to clk FF: 529 endpoints, worst hold 38.7 ps, 3 hold buffers on them, extracted parasitics (18_final): PASS
    overflow north strip horizontal: 2 gcell edges over capacity by 4 tracks (13_global_route): FAIL
    checks: FAIL ( checks-overflow )
    (make eco-checks)
    flat func SS setup: worst 30.9 ps: PASS
    flat func FF hold: worst 1.3 ps: PASS
    budget query_* SS: 146 ports, least external delay 520.0 ps, at least 520 ps, bikaner_idx_eco.func.sdc (18_final): PASS
    budget result_* SS: 66 ports, least external delay 550.0 ps, at least 550 ps, bikaner_idx_eco.func.sdc (18_final): PASS
    eco checks: PASS

The overflow lies on two horizontal gcell edges at x 345 to 348 um and y 235 um, where the east
column's north-west corner meets the north strip, beside the park SRAM. It counts wires over the
adjusted capacity, which keeps tracks back for pin access; no edge has more wires than real
tracks, and detailed routing and DRC are clean. The same RTL with release 1.1's clock tree had 3
such edges in the working build, so it came with the park buffer's growth and not with the
clock-tree change. The top was not laid out again for this release, and the item stands in
``signoff/pending``.

Hold buffers per class (``make checks-hold-buffers``, in the same build after the run)::

    hold buffers of idx_lane in 15_final.odb
      scan 206, sram 641, lane 0, crossing 0, functional 417, total 1264
    hold buffers of bikaner_idx in 18_final.odb
      scan 211, sram 196, lane 0, crossing 12, functional 414, total 833

Release 1.1 had 1,407 at the top, 383 of them in the crossing class. This check counts a buffer
as crossing when any ``clk_reg`` register starts a path through it, so it counts 12 where the
flow's report counts 3.

Hand-off
--------

``make handoff`` in the run wrote 51 files in ``build/handoff`` at d620259, with the port-slack
comparison passing (``handoff sdc: PASS``). Checksums of the layouts::

    idx_lane/idx_lane.gds       656b6766616b...
    base/bikaner_idx.gds        77c604d8b155...
    eco/bikaner_idx.gds         e670e7f97b99...

The integration notes take their layout figures from this build.

The release bars
----------------

After the record was committed (f02ceda), the clone was brought to that commit and each level
is judged with the release bars in the same build, one level at a time (``signoff run
signoff/<level>.toml -j 4 --release --out build/signoff_rel_<level>``), starting at 09:48 UTC.
The base top's run::

    release bikaner_idx started 09:48:27
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       51 of 51 items passed, 0 s
    SIGNOFF PASS bikaner_idx: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    release bikaner_idx ended 10:54:25

The ECO revision's run, then the lane's::

    release bikaner_idx_eco started 10:54:25
    PASS  frozen       7 of 7 items passed, 508 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       52 of 52 items passed, 0 s
    SIGNOFF PASS bikaner_idx-eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    release bikaner_idx_eco ended 11:55:58

    release idx_lane started 11:55:58
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       48 of 48 items passed, 0 s
    SIGNOFF PASS idx_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    release idx_lane ended 12:13:32

All three levels pass the release bars. The base top's run overlapped the continuous-integration
run of a728a07, which ran in another folder at four threads.

The north strip's overflow, laid out again
------------------------------------------

After the release bars, the top was laid out again for the one own target that failed, on a
branch, and not released. The branch's commits are not kept in the repository. Everything in
this section but the sign-off runs was run in a working build at four threads and judged at
global route.

What the corner holds. The two edges lie in the strip's lowest gcell row at the north-east lane's
corner (345.96, 235.44 um), and five edges of the east column's top-west corner just below were
over too (7 tracks, outside the target). The first route, before the repair on global routes,
had none over. The 19 nets on the worst edge are park receivers (``u_park.g_receiver`` message
registers) and repair's repeaters in the strip's lowest rows at x = 290 to 345 um, driving park
receivers and logic in the east column at y = 194 to 235 um, and three nets of the ``clk`` tree.
Such a net leaves the strip through its lowest row and turns south at the lane's corner, the
shortest way into the east column. In an 18 um square round the corner placement had put 482
cells, 118 of them the park buffer's, whose pins take the same gcells' tracks.

Attempts, each from placement with one change (global route after repair,
``reports/13_global_route.regions.txt``; edges and tracks over the adjusted capacity):

=====================================================  ============  ============  =========
Change                                                 north strip   east column   SS setup
                                                       edges,        edges,        ``clk``
                                                       tracks        tracks        (ps)
=====================================================  ============  ============  =========
none (the layout of d620259)                           2, 4          5, 7          +27.6
its repaired placement routed again from scratch       1, 1          2, 3          --
soft blockage over the corner, x 336 to 356 um,        2, 1, moved   0, 0          +21.9
y 226 to 246 um                                        to x = 330
routability-driven global placement                    1, 0          4, 5          +0.5
routability-driven, with that soft blockage            1, 2          1, 1          +16.2
hard blockage over the corner; partial (40%) round it  --            --            --
soft blockage from x = 300 to 360 um, y 226 to 242 um  0, 0          1, 1          +20.3
=====================================================  ============  ============  =========

The channel stayed at 0 in every run, and the south strip too, but for 1 edge of 1 track in the
routability-driven run with the blockage. The hard and partial blockages stopped at detailed
placement, since the rows' fixed end cells lie under them (DPL-0033). A blockage over the corner
alone moved the edges west along the same row. The last one keeps global placement out of the
strip's lowest 6.6 um from x = 300 um and out of the east column's first 13 um, so that the
wiring that turns the corner finds its tracks; it is soft, like the channels' blockages, so that
repair may still put repeaters there. Its one east-column edge lies at x = 370 um, y = 149 um,
inside the midway region. On the final database, against d620259's (flow reports): SS setup of
the ``clk`` group +47.6 against +48.3 ps, FF hold +11.7 against +8.9 ps, 51,001 placed
instances against 50,664, and 1,136 hold buffers against 833, since the repair on global routes
padded 457 ends against 238. The crossing from ``clk_reg`` to ``clk`` had no hold buffer
(+99.8 ps SS, +36.7 ps FF).

``make checks`` passed on that layout (flat timing +44.7 ps setup at SS and +6.8 ps hold at FF,
the overflow 0 edges in the strips and the channel), and ``make eco-checks`` on its ECO revision
(flat hold +1.5 ps at FF). A record run on a clean checkout of the branch layout
(``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, from 15:05 UTC) built the same layouts,
with the lane's GDS again at release 1.0's checksum, and gave::

    signoff: idx_lane ended 15:34:55 UTC
    SIGNOFF PASS idx_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    signoff: bikaner_idx ended 16:41:09 UTC
    SIGNOFF PASS bikaner_idx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The base top passed with +42.1 ps of setup at SS and +6.8 ps of hold at FF (+45.4 and +9.3 ps
on d620259's layout), 43,667 placed cells (43,330), 148.4 mW and 1.25% of IR drop.

The ECO revision built on it fails sign-off. A run of its ``timing`` group in the working build
(same GDS checksums) gave::

    FAIL  slack        43 of 45 items passed, 564 s
            fail hold/func/SS: -0.006027 ns (at least 0), fetch_rdata[122] to u_fetch.response_data[122]$_DFF_P_/D; 2 of 20000 endpoints miss, by 0.01057 ns in all
            fail hold/scan_shift/SS: -0.006027 ns (at least 0), fetch_rdata[122] to u_fetch.response_data[122]$_DFF_P_/D; 2 of 20000 endpoints miss, by 0.01057 ns in all

The path is the south fetch pin, one repeater (``BUFx3_ASAP7_75t_SL`` on 25 fF of wire) and the
fetch response register, 62 ps of data against a capture clock 63 to 65 ps after the port
delay's reference register. The ECO's hold stage at SS read +1.4 ps on the same path and changed
nothing: on the database it judged (``14_fetch_south``) the reference register that the
constraints choose at the domain's mean arrival arrived at 365.7 ps, and on the final database
the choice arrived at 359.9 ps (-4.5 ps in the hand-off's port slacks). Sign-off's timer chose
``u_cfg.nw_line[278]`` (367.0 ps early) and put the capture clock at 432.2 ps, 9 ps later than
the layout tool (423.1 ps). The project's flat timing (``make eco-checks``) read +2.6 ps of
hold at SS on that revision, so it did not see the miss either. The release 1.2 ECO revision keeps +12.1 ps on the same port group
(hand-off port slacks). In a later commit on the same branch the ECO's hold stage gives the 136
registers behind the fetch bus's input pins 18 ps of hold uncertainty, 10 ps over the SDC's 8, so
that their ends are padded with that margin. The stage at SS then added 9 cells (18 nets routed
again) and the one at FF none, and sign-off's ``timing`` group on that ECO revision passed
(``slack`` 45 of 45); the fetch inputs' hold at SS came to +12.2 ps in the hand-off's port
slacks, and the base's GDS did not change (``d0f65ee672fb...``). The ECO revision's GDS with
that margin is ``d80e2787fe11...``. ``make eco-checks`` passed on it (flat timing +27.6 ps setup at
SS, +19.3 ps hold at SS and +7.2 ps at FF), and ``make eco-latency`` and ``make top-latency``
gave 25 and 36 cycles with ``BENCH PASS``.

A whole run of that ECO revision with ``--record`` in the record build (16:45 to 17:51 UTC)
ended::

    ERROR frozen       0 of 1 items passed, 24 s
            error run: files.def: build/bikaner_idx_eco/final.def is empty or is not a file
    ERROR goals        5 of 6 items passed, 0 s
            error eco_cells_changed: this run measured no figure cells_added; ...
    SIGNOFF FAIL bikaner_idx-eco (not signed off): 27 passed; failed: frozen, goals; not applicable: lock, antenna, rebuilt, faults, record

The two errors are the run's, not the design's: ``make handoff`` ran beside it in the same build
and copied ``final.def`` again at 16:47, while ``frozen`` read it at 16:45, and
``eco_cells_changed`` takes its count from ``frozen``. Every other check passed, among them
``slack``, ``drc``, ``equiv``, ``gatesim`` and ``mutants`` (setup +38.5 ps, hold +6.5 ps,
148.4 mW). A second whole run of it, with nothing beside it (18:08 to 19:18 UTC), passed every
check of the design, ``frozen`` 7 of 7 among them, with 661 cells changed against the base (at
most 4,127), setup +38.5 ps at SS, hold +6.5 ps at FF and 1.25% of IR drop, and ended::

    FAIL  record       50 of 51 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): eco_cells_changed
    SIGNOFF FAIL bikaner_idx-eco (not signed off): 29 passed; failed: record; not applicable: lock, antenna, rebuilt, faults

Its record was the one the erring run had written, without ``eco_cells_changed``; the check
fails on the missing figure, not on a figure out of its bar. A record from one clean
``make signoff --record`` and the release bars on all three levels take about five hours, which
could not end in the time left for this release. Release 1.2 therefore stays on the layout of
d620259, and the overflow stays in ``signoff/pending`` with this attempt named there. The two
changes were made on the branch ``corner-blockage`` for the next release, and that branch is not
kept in the repository.

Not run
-------

* The four other workload streams are not part of sign-off. Their figures are the simulator's
  on copies of the case at its default seed, and only there.
* Freeing the ID at the last beat was reviewed and modelled, not built.
* No grant-order check from the ports (design review G1 and V4); the bench is held at release
  1.1 for this release.
* The bench's ``+seed`` plusarg changes no figure: it seeds the main process only, and the
  fetch memory and the result port draw from their own generators. The twelve runs were varied
  with the simulator's seed instead.
* The branch layouts with the corner blockage (the base and its ECO revision) have no
  record from one clean ``make signoff --record`` and no release bars. The ECO revision's first
  whole run erred on a file that a hand-off step beside it was writing, and its second failed
  only the record check, on a figure that the first run's record lacked.
* The protocol run under the four-state simulator was not repeated.
