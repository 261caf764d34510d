Release 1.1
===========

Release 1.1 is the design at commit 4133062, built from a clean checkout by one ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` run, which wrote the sign-off record (``runs/signoff.csv``,
committed as 45468c5). The release bars (``signoff run --release``) were then run on each level
in the same build, one level at a time, after the clone was brought to 45468c5, which adds the
record alone. All three levels end ``SIGNOFF PASS`` in both. Against release 1.0 (``release-1.0.rst``) the RTL has registered reset handshakes
(commit 05dba0f), the bench's workload run offers 40,000 queries (``workload-length.rst``), the
routed ECO stage of the top pads the park and reorder SRAMs' data pins for hold (c9d4eda), and the
scan-shift constraints drop a removal check from the reset pins to the synchronizer flops
(0bafa20). The lane's RTL, constraints and flow did not change.

The record run
--------------

The run started at 22:25:01 UTC and ended at 00:51:16 UTC (2 hours 26 minutes). The report lines
of each level::

    signoff: idx_lane ended 22:50:48 UTC
    SIGNOFF PASS idx_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    signoff: bikaner_idx ended 23:49:38 UTC
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS bikaner_idx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    signoff: bikaner_idx_eco ended 00:49:29 UTC
    PASS  frozen       7 of 7 items passed, 257 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS bikaner_idx-eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    signoff: ended 2026-12-24 00:51:16 UTC
    signoff: PASS

``record`` is not applicable in a run that writes the record. ``lock`` is not applicable in a
checkout outside the project's workspace, where the locked limits are not beside it.

The goals of the top (both revisions)::

    bench_lookups_per_kcycle              991.3 (at least 990)
    bench_latency_cycles                  25 (at most 26)
    bench_fullkey_visits_per_kvisit/min   16.94 (at least 15)
    bench_fullkey_visits_per_kvisit/max   16.94 (at most 19.9)
    die_area_um2                          1.0997e+05 (at most 1.0997e+05)
    eco_cells_changed                     651 (at most 4127)       (ECO revision only)

Main figures of the three runs (``build/signoff/<level>/report.json``):

==============================  =============  =============  ===============
Figure                          ``idx_lane``   base top       ECO revision
==============================  =============  =============  ===============
setup slack, func SS            +65.1 ps       +61.5 ps       +21.2 ps
hold slack, worst corner        +15.0 ps FF    +10.7 ps FF    +4.5 ps FF
placed cells                    24,486         39,684         39,599
synthesized cells               21,080         30,472         30,472
power on the workload, TT       28.0 mW        146.5 mW       146.6 mW
static IR drop                  0.14%          1.24%          1.24%
mutants caught                  27 of 30       28 of 30       28 of 30
lines / branches covered        100 / 100%     99.9 / 99.8%   as the base
router and DRC violations       0 / 0          0 / 0          0 / 0
==============================  =============  =============  ===============

The bench figures of the top's run: ``lookups_per_kcycle`` 991.3, ``cold_lookups_per_kcycle``
954.9, ``admitted_per_kcycle`` 991.3, loaded latency median 383, p99 445 and max 473 cycles,
``latency_cycles`` 25, ``lookups_per_kcycle_rt150`` 860.6, ``core_reset_first_result_cycles``
225. The gate-level runs passed from seeds 1, 2 and 3 and from all-ones.

Mutant survivors: in the lane, 8, 15, 28 and 91, as in release 1.0. In both revisions of the
top, 15 (a lane's scan output), 96 (``!queue_any`` stuck at 1 in the direct path's condition,
release 1.0's survivor 97), and two new ones in the clear of the fetch request when both domains
enter reset: 18 (``core_next_n`` stuck at 1 in ``both_retimed_n``) and 98 (``both_retimed_n``
stuck at 1 in ``both_clear_n``). No bench run resets both domains together while a request
waits, and the bench's check allows ``fetch_arvalid`` up to the third edge of such a reset, so
the asynchronous clear is not observed.

After the record run the ``core_reset`` run gained a reset of both domains with a request
waiting, and the fetch memory now requires ``fetch_arvalid`` low from the second edge of such a
reset (commit c830286). Hand-mutated RTL copies with mutant 18 or 98 fail the run at that edge
(``fetch_arvalid not low during a reset of both domains``), and all twelve runs pass on the RTL
from zero, all-ones and random initial state (seeds 1 and 3). Sign-off's design, bench, coverage,
gate-level and mutant checks of the top were then run on that bench in the record build
(``signoff run signoff/bikaner_idx.toml --only design,bench,coverage,gatesim,mutants -j 4``, in
a clean checkout of c830286 whose build folder holds this build's results)::

    PASS  design       14 of 14 items passed, 35 s
    PASS  coverage     3 of 3 items passed, 335 s
    PASS  bench        16 of 16 items passed, 339 s
    PASS  gatesim      24 of 24 items passed, 522 s
    PASS  mutants      2 of 2 items passed, 798 s
            note: survivor 15 (all): rtl/idx_lane.sv:49: u_lane1.scan_out[2] stuck at 1 (Yosys's $dff, pin Q, bit 2 of 8)
            note: survivor 96 (control): rtl/idx_fetch.sv:98: '!queue_any' stuck at 1 in 'direct_offer && free_any && !queue_any', in the logic of u_fetch.direct_take
    SIGNOFF PARTIAL bikaner_idx (not signed off): 5 passed; not run: ...

29 of 30 mutants are caught (19 of 20 control mutants). No better test for 96 is written: the
fetch order rule concerns parks inside the design, whose times depend on each lane's loop phase,
and the bench may not read them.

The lane
--------

The lane's GDS checksum in this build is release 1.0's::

    656b6766616ba720d883cfd0656caa56322258fcb704fb6723dfcbc60d2aa59d  build/idx_lane/final.gds

Its sign-off figures equal release 1.0's (setup +65.1 ps, hold +15.0 ps at FF, 24,486 placed
cells, IR drop 0.14%).

The ECO revision
----------------

The ECO revision was rebuilt by its scripts on the new base's final database, with the same
frozen items. The fetch stage's own count and the hold stages (the flow's log)::

    eco fetch: cells added 118, moved 216, resized 58, removed 213; nets routed again 648
    eco SS: worst hold -3.726 ps, 8 cells added, 16 nets routed again
    eco FF: worst hold -4.661 ps, 2 cells added, 4 nets routed again

Sign-off counts 651 changed cells against the base (``eco_cells_changed``, at most 4,127), and
no change to the ports, clock tree, logic, outline, pins or pin order (``frozen``, 7 of 7).

Own checks
----------

``make checks`` and ``make eco-checks`` in the same run, on these layouts (excerpts)::

    scan shift: PASS (8 chains, 834 edges)
    scan shift: PASS (9 chains, 4101 edges)
    four-state: PASS
    flat func SS setup: worst 56.6 ps: PASS
    flat func FF hold: worst 11.2 ps: PASS
    flat scan_shift FF hold: worst 11.2 ps: PASS
    idx_lane slvt: 491 of 27118 cells, 1.8%, limit 25% (15_final): PASS
    idx_lane utilization: 53.5% (8304 of 15515 um2), target 54% +- 2 (15_final): PASS
    bikaner_idx slvt: 3845 of 47018 cells, 8.2%, limit 25% (18_final): PASS
    crossing clk_reg to clk SS: 529 endpoints, worst hold 103.8 ps, 385 hold buffers on them, extracted parasitics (18_final): PASS
    crossing clk_reg to clk FF: 529 endpoints, worst hold 35.2 ps, 385 hold buffers on them, extracted parasitics (18_final): PASS
    checks: PASS
    (make eco-checks)
    flat func SS setup: worst 24.3 ps: PASS
    flat func FF hold: worst 9.7 ps: PASS
    flat scan_shift FF hold: worst 9.7 ps: PASS
    budget query_* SS: 146 ports, least external delay 520.0 ps, at least 520 ps, bikaner_idx_eco.func.sdc (18_final): PASS
    budget result_* SS: 66 ports, least external delay 550.0 ps, at least 550 ps, bikaner_idx_eco.func.sdc (18_final): PASS
    eco checks: PASS

Release 1.0's flat-timing miss (-0.06 ps of scan-shift hold at FF on the path from
``rst_reg_n`` to ``cfg_arready``) is gone: the path no longer exists, and the flat scan-shift
hold at FF is +11.2 ps. The crossing from ``clk_reg`` to ``clk`` now carries 385 hold buffers,
against 9 in release 1.0; the cause was not looked into.

After the run, in the same build: ``make eco-latency`` and ``make top-latency`` gave 25 cycles
(``latency_cycles``) and 36 (``seven_latency_cycles``) with ``BENCH PASS`` on both revisions'
final netlists. Hold buffers per class (``make checks-hold-buffers``)::

    hold buffers of idx_lane in 15_final.odb
      scan 206, sram 641, lane 0, crossing 0, functional 417, total 1264
    hold buffers of bikaner_idx in 18_final.odb
      scan 217, sram 202, lane 0, crossing 383, functional 605, total 1407

Hand-off
--------

``make handoff`` in the run wrote 51 files in ``build/handoff`` at 4133062, with every
port-slack comparison between the project's constraints and the stand-alone SDC within 1 ps
(``handoff sdc: PASS``). Checksums of the layouts::

    idx_lane/idx_lane.gds       656b6766616b...
    base/bikaner_idx.gds        5ccf71aab4b5...
    eco/bikaner_idx.gds         ef71d3aaeb20...

The release bars
----------------

After the record was committed (45468c5), the clone was brought to that commit and each level
was judged with the release bars in the same build, one level at a time (``signoff run
signoff/<level>.toml -j 4 --release --out build/signoff_rel_<level>``)::

    release bikaner_idx started 00:53:09
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       51 of 51 items passed, 0 s
    SIGNOFF PASS bikaner_idx: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    release bikaner_idx ended 01:52:20
    PASS  frozen       7 of 7 items passed, 185 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       52 of 52 items passed, 0 s
    SIGNOFF PASS bikaner_idx-eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    release bikaner_idx_eco ended 02:45:46
    release idx_lane started 02:45:46
    PASS  record       48 of 48 items passed, 0 s
    SIGNOFF PASS idx_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    release idx_lane ended 03:05:12

The base top's run overlapped the partial run on the later bench (above) and the
continuous-integration run of c830286, which ran in other folders at four threads each.

All three levels pass the release bars: every figure lies within 2% of the record, and nothing
is open.

Not run
-------

* The bench's other four workload streams are not part of sign-off; their figures are the
  project's own runs from scratch copies of the case (``top-grant-rtl.rst``).
* The lane's picture was not drawn again; its layout is unchanged.
