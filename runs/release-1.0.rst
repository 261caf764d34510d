Release 1.0
===========

Release 1.0 is the design at commit d77223e, built from a clean checkout by one ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` run, with the ECO revision made again by the ECO script of
commit 0be03da after the release build's ECO failed its electrical check. The lane is signed off.
Neither revision of the top is, because the sustained-rate goal stands open after three attempts.

The run
-------

The run started at 05:52:05 UTC and ended at 08:11:46 UTC (2 hours 20 minutes). The three
levels' layouts and the hand-off views took the first ten minutes at eight threads, and the
sign-off runs one level at a time at four jobs. The report lines of each level::

    signoff: idx_lane ended 06:18:23 UTC
    SIGNOFF PASS idx_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    signoff: bikaner_idx ended 07:15:42 UTC
    OPEN  goals        4 of 5 items passed, 0 s
            fail bench_lookups_per_kcycle: 954.9 (at least 990) [open: 954.9 of 990 after three attempts; ...]
    SIGNOFF OPEN bikaner_idx (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record
    signoff: bikaner_idx_eco ended 08:10:17 UTC
    FAIL  electrical   3 of 13 items passed, 799 s
            fail slew/func/SS: 6 pins over; worst u_fetch.response_data[116]$_DFF_P_/D 0.5444 ns (at most 0.32), hold16408/Y 0.539 ns (at most 0.32)
            fail capacitance/func/SS: 1 pins over; worst hold16408/Y 23.16 fF (at most 23.04)
    SIGNOFF FAIL bikaner_idx-eco (not signed off): 27 passed; failed: electrical; open: goals; not applicable: lock, antenna, rebuilt, faults, record
    signoff: FAIL ( signoff-bikaner_idx signoff-bikaner_idx_eco checks )

The ECO's failure came from two hold buffers that its routed hold repair put on long fetch
response nets from the south edge (``runs/eco-r2.rst``). Commit 0be03da bars the two weakest
delay cells from that repair and sizes the new cells, which leaves the base's final database
unchanged (the same DEF checksum). The ECO revision was then rebuilt on the release build's base
and given a whole run of its own (run D of the README)::

    PASS  electrical   13 of 13 items passed, 1183 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail idx_lane: no run of its own has judged this GDS; see 'signoff help levels'
    OPEN  goals        5 of 6 items passed, 0 s
    SIGNOFF FAIL bikaner_idx-eco (not signed off): 27 passed; failed: levels; open: goals; not applicable: lock, antenna, rebuilt, faults, record

It ran from 08:16 to 09:04 UTC in a build of its own, where the lane had no sign-off run, so the
``levels`` item failed. With the lane's run copied in, that item passes alone.

Release run of the lane
-----------------------

``signoff run signoff/idx_lane.toml --release -j 4`` in the release build, against the record of
its passing run, from 09:06 to 09:24 UTC::

    SIGNOFF PASS idx_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Own checks
----------

``make checks`` in the same run (base top and lane, 08:10 to 08:11 UTC) passed every item but
one::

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

The failing item is -0.06 ps of hold on the combinational path from ``rst_reg_n`` to
``cfg_arready`` in the scan-shift mode, and it stands in ``signoff/pending``. ``make eco-checks``
on the rebuilt ECO revision::

    scan shift: PASS (9 chains, 4102 edges)
    four-state: PASS
    flat func SS setup: worst 9.8 ps: PASS
    flat func SS hold: worst 0.0 ps: PASS
    flat scan_shift FF hold: worst 0.4 ps: PASS
    budget query_* SS: 146 ports, least external delay 520.0 ps, at least 520 ps, bikaner_idx_eco.func.sdc (18_final): PASS
    budget result_* SS: 66 ports, least external delay 550.0 ps, at least 550 ps, bikaner_idx_eco.func.sdc (18_final): PASS
    eco checks: PASS

The bench's latency run on the final netlists (``make eco-latency``, ``make top-latency``) gave
25 cycles and ``BENCH PASS`` for both revisions.

Hand-off
--------

``make handoff`` wrote 51 files in ``build/handoff`` at d77223e, with every port-slack comparison
between the project's constraints and the stand-alone SDC within 1 ps (``handoff sdc: PASS``).
The ECO views there are those of the failing ECO database. ``make handoff`` was run again on
commit 0e2e0a4 in the build of the rebuilt ECO (the base there is the release build's, with the
same DEF): 51 files, all 96 port-slack comparisons within 1 ps, and the ECO's fetch outputs at
+53.6 ps setup at SS, where the failing revision had +5.8 ps.

Not run
-------

* ``signoff run --release`` on the top and the ECO revision. A release compares its figures with
  a record, and the record can only be written by an earlier run (``--record`` and ``--release``
  together stop with an error, which the first attempt of this run met at 05:30). The recording
  runs ended at 08:11 and 09:04, which left time for the lane's release run alone. The top and
  the ECO revision fail a release by definition while their goal is open.
* A second ``make signoff`` on the landing commit, which differs from d77223e in the ECO's hold
  stages, the check rules' folders, documents and run records.
* The four-state simulator's ``protocol`` run (it fails on the RTL before and after the window
  change, and is listed as a miss in the README).
