ECO revision on the 384-entry window (eco-r2)
=============================================

The ECO revision was rebuilt by its script on the final database of the release build of
d77223e (``top-r4``). Nothing was edited by hand, and it needs no RTL of its own. Two things
broke on the way, and each was fixed in the ECO's scripts.

First, the base's query logic changed with the 9-bit sequence number, and the old ECO script let
setup repair touch only the fetch bus's cells. At the ECO's 520 ps query budget, ``query_valid``
into ``u_query_in.idle`` then missed setup at SS by 43.2 ps (an attempt at commit 949418c).
Commit e0b03ad also frees the cells on paths from and to the query and result ports that fall
under the 20 ps margin in the ECO's constraints, two paths and 31 cells here.

Second, the release build's ECO (commit d77223e) failed sign-off's electrical check::

    FAIL  electrical   3 of 13 items passed, 799 s
            fail slew/func/SS: 6 pins over; worst u_fetch.response_data[116]$_DFF_P_/D 0.5444 ns (at most 0.32), hold16408/Y 0.539 ns (at most 0.32)
            fail capacitance/func/SS: 1 pins over; worst hold16408/Y 23.16 fF (at most 23.04)
    SIGNOFF FAIL bikaner_idx-eco (not signed off): 27 passed; failed: electrical; open: goals; ...

The routed hold repair at SS (-15.3 ps after the fetch move) and at FF (-0.4 ps) had put the
weakest delay cells on fetch response nets that now run from the south edge to the east column.
The FF session cannot see SS slews, so sizing alone would not have caught the two added there.
Commit 0be03da bars HB1 and HB2 from the ECO's hold repair and sizes the new cells for slew and
capacitance with every other cell held. The ECO's final database then has no slew or
capacitance violator in the flow's report, and the base's final DEF is unchanged.

Figures of the rebuilt revision (commit 0be03da, on the release build's base, run D of the
README):

======================================  ==================  ==================================
Item                                    Limit               Measured
======================================  ==================  ==================================
cells changed, top                      8% of 46,142        725 (1.6%), sign-off's count
cells changed, each lane                3%                  none (the lanes are the base's)
frozen clock tree, outline, SRAMs,      unchanged           unchanged, ``frozen`` 7 of 7
other pins
fetch pins                              south edge, base    189 pins, same order and x, north
                                        order               to south
query / result slack at SS              520 / 550 ps        external delays of 520 and
                                                            550 ps in its SDC, met
                                                            (``make eco-checks``)
setup SS / hold FF (sign-off)           0 ps                +25.1 / +6.5 ps
static IR drop                          1.5%                1.06% (see below)
query latency, ECO netlist              26 cycles           25 cycles (``make eco-latency``)
======================================  ==================  ==================================

The script's own count is 144 cells added, 202 moved, 77 resized and 258 removed by the fetch
move, then 2 and 3 hold buffers at SS and FF. The ECO adds no flop, so no leaf or scan chain
changes. The pin orders of the two revisions (``build/handoff/*/bikaner_idx.pins.txt``) differ
only in the 189 ``fetch_*`` pins, which keep their order and x from west to east.

The whole run (in a clone of 0be03da with the release build's base and lane copied in, 08:16 to
09:04 UTC) ends::

    PASS  electrical   13 of 13 items passed, 1183 s
    PASS  frozen       7 of 7 items passed, 324 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail idx_lane: no run of its own has judged this GDS; see 'signoff help levels'
    OPEN  goals        5 of 6 items passed, 0 s
    SIGNOFF FAIL bikaner_idx-eco (not signed off): 27 passed; failed: levels; open: goals; ...

The ``levels`` item failed because that build had no sign-off run of the lane. With the lane's
run of the release build copied beside it, ``signoff run signoff/bikaner_idx_eco.toml --only
levels`` passes. For the same reason the run took the lanes' power from their Liberty views alone
(30.8 mW for the whole block against 132.2 mW in the release build's ECO run), so its IR drop of
1.06% is low, and the release build's ECO run, with the same grid and the lanes' own power, gave
1.12%. ``make eco-checks`` on the rebuilt revision passes: flat timing +9.8 ps setup at SS and
0.0 ps hold at SS, +0.4 ps scan-shift hold at FF, and the query and result budgets of 520 and 550
ps read from its SDC. ``make eco-latency`` gives 25 cycles and ``BENCH PASS``.

``make handoff`` on commit 0e2e0a4 in the same build wrote both revisions' views again, with every
port-slack comparison within 1 ps. Not run: a whole ECO run in the release build itself after the
fix.
