Release 1.0
===========

Release 1.0 is the design at commit d779ea5, built from a clean checkout by one ``make signoff
THREADS=8 SIGNOFF_FLAGS=--release`` run, which judged each level with the release bars against
the record in ``runs/signoff.csv``. The lane is signed off. Neither revision of the top is,
because the sustained-rate goal stands open after three attempts, and a release allows no open
item. The later commits add the fence probe of the model, this record and documents, renew the ECO
revision's power figure in the sign-off record (below), and change nothing that the build
reads.

The run
-------

The run started at 11:46:18 UTC and ended at 13:48:38 UTC (2 hours 2 minutes). The three
levels' layouts and the hand-off views took the first six minutes at eight threads, and the sign-off runs one
level at a time at four jobs. The report lines of each level::

    signoff: idx_lane ended 12:07:56 UTC
    PASS  record       46 of 46 items passed, 0 s
    SIGNOFF PASS idx_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    signoff: bikaner_idx ended 12:58:03 UTC
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  goals        4 of 5 items passed, 0 s
            fail bench_lookups_per_kcycle: 954.9 (at least 990) [open: 954.9 of 990 after three attempts; ...]
    PASS  record       49 of 49 items passed, 0 s
    SIGNOFF FAIL bikaner_idx (not signed off): 28 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, faults
    signoff: bikaner_idx_eco ended 13:47:14 UTC
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  goals        5 of 6 items passed, 0 s
            fail bench_lookups_per_kcycle: 954.9 (at least 990) [open: 954.9 of 990; ...]
    FAIL  record       49 of 50 items passed, 0 s
            fail power_mw: 132.22, recorded as 30.84 (within 0.617)
    SIGNOFF FAIL bikaner_idx-eco (not signed off): 28 passed; failed: goals, record; not applicable: lock, antenna, rebuilt, faults
    signoff: FAIL ( signoff-bikaner_idx signoff-bikaner_idx_eco checks )

``lock`` is not applicable in a checkout outside the project's workspace, where the locked
limits are not beside it. The project's copies of the limits were compared with the lock in
the workspace (``signoff lock``: LOCK PASS, 0 of 2 files missing or changed).

Verdicts
--------

=====================  ============  =========================================================
Level                  Verdict       Items open or failed
=====================  ============  =========================================================
``idx_lane``           PASS          none
``bikaner_idx``        FAIL          ``goals:bench_lookups_per_kcycle`` (954.9 of 990), open in
                                     ``signoff/pending``, which a release does not accept
``bikaner_idx-eco``    FAIL          ``goals:bench_lookups_per_kcycle`` (954.9 of 990), open in
                                     ``signoff/pending``; in the first run also
                                     ``record:power_mw`` (132.22 against a stale 30.84, see
                                     below), which passes in the second
=====================  ============  =========================================================

Every other figure of the three runs lies within 2% of the record. The ECO revision's recorded
power came from its earlier run in a build of its own, where the lane had no sign-off run and
the lanes' power was left out of the total. In this build the lane's run stands beside it, and
the ECO's power (132.22 mW) equals the base's (132.21 mW), as it should for 725 changed cells of
hold and port repair. The figure was recorded again with ``signoff run
signoff/bikaner_idx_eco.toml --only power --record`` in the same build, after the run, and a
second whole run of the ECO revision with the release bars in that build (``--release -j 4 --out
build/signoff_eco_release2``, 13:57 to 14:45 UTC) failed only on the open goal::

    PASS  levels       1 of 1 items passed, 0 s
    FAIL  goals        5 of 6 items passed, 0 s
            fail bench_lookups_per_kcycle: 954.9 (at least 990) [open: 954.9 of 990; ...]
    PASS  record       50 of 50 items passed, 0 s
    SIGNOFF FAIL bikaner_idx-eco (not signed off): 29 passed; failed: goals; not applicable: lock, antenna, rebuilt, faults

The layouts are the same as those of the build of d77223e and of the rebuilt ECO revision: the
hand-off manifest gives the same GDS checksums for the lane, the base and the ECO revision.

Own checks
----------

``make checks`` and ``make eco-checks`` in the same run, on the release layouts::

    scan shift: PASS (8 chains, 834 edges)
    scan shift: PASS (9 chains, 4102 edges)
    four-state: PASS
    flat func SS setup: worst 33.4 ps: PASS
    flat func FF hold: worst 2.5 ps: PASS
    flat scan_shift FF hold: worst -0.1 ps, tns min -0.1: FAIL
    idx_lane utilization: 53.5% (8304 of 15515 um2), target 54% +- 2 (15_final): PASS
    bikaner_idx outline: 419.472 x 262.170 um, ratio 1.6000, target 1.6 +- 0.005 (18_final): PASS
    crossing clk_reg to clk FF: 529 endpoints, worst hold 34.0 ps, 9 hold buffers on them, extracted parasitics (18_final): PASS
    overflow channel horizontal: 0 gcell edges over capacity by 0 tracks (13_global_route): PASS
    checks: FAIL ( checks-flat-timing )
    (make eco-checks)
    flat func SS setup: worst 9.8 ps: PASS
    flat func SS hold: worst 0.0 ps: PASS
    flat scan_shift FF hold: worst 0.4 ps: PASS
    budget query_* SS: 146 ports, least external delay 520.0 ps, at least 520 ps, bikaner_idx_eco.func.sdc (18_final): PASS
    budget result_* SS: 66 ports, least external delay 550.0 ps, at least 550 ps, bikaner_idx_eco.func.sdc (18_final): PASS
    eco checks: PASS

The failing item is -0.06 ps of hold on the combinational path from ``rst_reg_n`` to
``cfg_arready`` in the scan-shift mode, as in the build of d77223e, and it stands in
``signoff/pending``.

The bench's latency run on the final netlists (``make eco-latency``, ``make top-latency``, after
the run): 25 cycles (``latency_cycles``) and 36
(``seven_latency_cycles``) with ``BENCH PASS`` for both revisions.

Hold buffers per class (``make checks-hold-buffers``, after the run)::

    hold buffers of idx_lane in 15_final.odb
      scan           206
      sram           641
      lane             0
      crossing         0
      functional     417
      total         1264
    hold buffers: PASS (idx_lane, 1264)
    hold buffers of bikaner_idx in 18_final.odb
      scan           170
      sram           108
      lane             0
      crossing         8
      functional     322
      total          608
    hold buffers: PASS (bikaner_idx, 608)

Hand-off
--------

``make handoff`` wrote 51 files in ``build/handoff`` at d779ea5, with every port-slack comparison
between the project's constraints and the stand-alone SDC within 1 ps (``handoff sdc: PASS``).
Each file names its revision and commit in ``MANIFEST.txt``. Checksums of the layouts::

    idx_lane/idx_lane.gds       656b6766616b...
    base/bikaner_idx.gds        d85e1c341390...
    eco/bikaner_idx.gds         c10033c0a747...

Not run
-------

* The top's and the ECO revision's runs without the release bars: the release run is the
  release's only whole run, and its figures equal the record.
* The four-state simulator ran only the ``protocol`` run of the bench, at one seed (the other
  runs are in sign-off's two-state simulation).
