eco-r1: the ECO revision, fetch bus on the south edge
=====================================================

The ECO revision is made by ``eco/fetch_south.tcl`` and the base's own routed
ECO, fill, final and GDS scripts, run on the final database of the base
(``top-r3``) with ``make eco-gds``. No RTL changes. The lane is the base's.

What the script does
--------------------

The 189 fetch pins move to the south edge at the base's x positions and in
the base's order. Each fetch port's buffer goes next to its new pin, and the
repeaters and hold cells between it and the logic, which were placed for the
north pins, are taken out (277 cells). Repair then buffers the new routes
(``repair_design``) and mends setup with every cell apart from the fetch
nets' own cells and their neighbours held. Only new and moved cells are
legalized, and only their nets are routed again. Hold is then checked and
repaired with one corner loaded a session, as in the base.

Three trials came before this one, all on the same base database:

* Setup repair free on the whole top resized 10,701 cells to mend 55 fetch
  paths. It was limited to the fetch nets' cells and their neighbours.
* The buffer remover kept the 42 repeaters that drove a port buffer, because
  the base marks port buffers dont_touch. Those repeaters stayed by the north
  edge, so the routes ran north and back south, and ``fetch_araddr[25]`` missed
  setup by 114.8 ps at SS after routing::

      u_fetch.fetch_araddr[25]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)   93.2  480.1
      rebuffer881/Y (BUFx2_ASAP7_75t_L)                             64.5  544.6
      _30475_/Y (INVx2_ASAP7_75t_SL)                                78.7  623.3
      load_slew26234/Y (BUFx2_ASAP7_75t_R)                         109.9  733.1
      load_slew26235/Y (BUFx2_ASAP7_75t_R)                         122.7  855.8
      output12136/Y (BUFx2_ASAP7_75t_R)                             77.0  932.8
      slack (VIOLATED)                                                   -114.8

  The port buffers are now freed while the repeaters are taken out, and kept
  again after.
* Setup repair limited to failing paths alone changed nothing on the routed
  database (the tool notes in ``tools/README.rst``).

Figures
-------

The port slacks are the worst setup slack on ``clk`` of each group at SS,
read with ``report_checks -from`` or ``-to`` the group's ports in a session of
the layout tool with the slow corner alone and extracted wires, on each final
database (a session script that is not part of the project). The base is timed
against its own budgets and the ECO against its budgets. The other figures are
sign-off's.

====================================  ==============  ==============
Figure                                top-r3 (base)   eco-r1
====================================  ==============  ==============
query budget in and out (ps)          400             520
result budget in and out (ps)         450             550
query inputs, slack SS (ps)           +182.2          +57.4
``query_ready``, slack SS (ps)        +191.4          +107.9
``result_ready``, slack SS (ps)       +186.9          +86.9
result outputs, slack SS (ps)         +178.0          +77.0
fetch inputs, slack SS (ps)           +191.7          +85.3
fetch outputs, slack SS (ps)          +90.5           +69.0
setup slack SS, sign-off (ps)         +54.0           +54.5
hold slack FF, sign-off (ps)          +3.9            +4.0
static IR drop (% of 0.7 V)           1.12            1.12
power (mW)                            131.6           131.7
wire length, sign-off (um)            591,982         604,407
router violations                     0               0
====================================  ==============  ==============

Sign-off's ``[frozen]`` check compares the ECO's final DEF with the base's.
Ports, clock tree, logic, outline, and every pin and its edge and order apart
from ``fetch_*`` are unchanged. It counts 222 cells added, 277 removed, 51
resized and 284 moved, 834 in all, against the 4,127 (8% of the base's 51,588
standard cells) that the ECO may change. No lane cell changes.

Whole sign-off run
------------------

The first whole run (``-j 4``, 53 minutes) judged the layout that the scripts
of commit d913e8f build, which later commits rebuild with the same DEF and GDS
checksums. Its configuration still had the port entries that were later
dropped. It ended::

    PASS  frozen       7 of 7 items passed, 290 s
    PASS  sdc          21 of 21 items passed, 1481 s
    PASS  mutants      2 of 2 items passed, 2731 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  goals        4 of 5 items passed, 0 s
            fail bench_lookups_per_kcycle: 911.4 (at least 990)
    SIGNOFF FAIL bikaner_idx-eco (not signed off): 29 passed; failed: goals;
        not applicable: antenna, rebuilt, faults, record

The sustained rate is the base's miss, since the ECO changes no logic. Its
pending row named only ``bikaner_idx``, which does not cover the ECO's
configuration, so the run failed where the base's was open. The ECO now has a
row of its own.

The second whole run (``-j 4``, 52 minutes, commit 4ab81e6, with ``--record``)
gave the same figures and ended::

    PASS  frozen       7 of 7 items passed, 362 s
    PASS  slack        45 of 45 items passed, 885 s
    PASS  ir           2 of 2 items passed, 1350 s
    PASS  mutants      2 of 2 items passed, 2624 s
    PASS  drc          3 of 3 items passed, 3087 s
    OPEN  goals        4 of 5 items passed, 0 s
            fail bench_lookups_per_kcycle: 911.4 (at least 990) [open: ...]
    SIGNOFF OPEN bikaner_idx-eco (not signed off): 29 passed; open: goals;
        not applicable: antenna, rebuilt, faults, record

Its mutant survivors are 15 and 97, as in the base.

The configuration also gave the query and result ports entries of 520 and
550 ps. Two ``--only sdc`` runs in a copy of the project showed that they bind
nothing: with 400 ps in the ECO's SDC the sdc check passed, and with 300 ps it
failed against the specification's 400 ps. The specification's entries come
first and bind. The entries were dropped, and ``make eco-checks`` now reads the
ECO's budgets from its SDC on the final database. It passes on the ECO's SDC and
fails on the base's::

    budget query_* SS: 146 ports, least external delay 520.0 ps, at least 520 ps, bikaner_idx_eco.func.sdc (18_final): PASS
    budget result_* SS: 66 ports, least external delay 550.0 ps, at least 550 ps, bikaner_idx_eco.func.sdc (18_final): PASS
    budget query_* SS: 146 ports, least external delay 400.0 ps, at least 520 ps, bikaner_idx.func.sdc (18_final): FAIL

Own checks
----------

``make eco-checks`` on this layout passed: scan shift through the 9 chains
(32,702 flops), the four-state run on the final netlists, flat timing of the
top with its lanes (functional setup +45.8 ps at SS, hold +6.3 ps at FF; scan
shift hold +2.6 ps at FF), outline, channels and SLVT share (8.0%), the
crossing between ``clk_reg`` and ``clk`` (hold +113.9 ps at SS, +37.0 ps at
FF) and the budgets above. The lane's targets and the global-route overflow
are the base's and were not run again.
