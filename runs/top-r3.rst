top-r3: the top after the reset crossing fix, and its second whole sign-off run
===============================================================================

The misses of ``top-r2`` were worked off in one pass over the RTL, the scan
stitching, the grid and the repair steps, and the top was built again from the
lane's views of ``lane-r10`` (the lane's own layout is unchanged and signs off
again on the new top RTL).

Fixes
-----

* Crossings. Sign-off's reset scheme found ``rst_n`` and ``rst_reg_n`` at 922
  and 72 register inputs and at the lanes' ``rst_n`` pins. The units took the
  boundary handshake after it had been gated by the raw pin, so the pin's
  asynchronous fall reached register inputs, where it could leave a flop
  metastable at the next edge. The query, result, fetch and configuration units
  now take the ungated handshake and the gated one drives the ports alone. A
  transfer taken at the edge after the pin falls is dropped by the synchronized
  reset at the next edge (commit f696474 gives the details). The rest came from
  synthesis, which mapped the synchronizer's test-mode bypass as an OA222 with a
  redundant third term that passes the pin with ``test_mode`` at 0. The bypass is
  now two kept terms, and the pin's term is the constant 1 in functional mode.
* Equivalence. The top's scan segment now follows lane 3 instead of preceding
  lane 0, so every lane's scan input keeps its RTL driver and only the
  ``scan_out`` ports, listed as inserted, are rewired.
* Router violations and DRC. The 4 violations sat where the lowest M6 strap of
  the north strip ran 0.24 um above the north lanes' M5 pin row, with the M5
  straps coming down to it. A pin under an M5 strap had to leave on M4 or M6 at
  once. A keep-out on M4 for the second routing pass only moved the 4 faults to
  M6. The lanes' grid now has a 1.0 um halo, so the core's straps stop short of
  the lanes' edges (the M7 straps over the lanes are unchanged), and the router
  ends with none.
* Port buffers. Setup repair removed the port buffer of one configuration input
  in each layout (``cfg_wstrb[3]``, ``cfg_araddr[2]``, then ``cfg_wstrb[0]``,
  where placement's repair had put its own buffer first). The lone buffer or
  inverter on each port's net now gets dont_touch after ``buffer_ports``.
* Scan shift. In test mode each reset pin reaches every functional flop of its
  domain through the bypass and the reset tree, which broke the functional
  mode's 1100 ps bound on the pins (110 endpoints, worst -151 ps at SS). In scan
  shift the pins now take their domains' input delays at the 10 ns period.
* Routed ECO. Two stages after detailed routing open the database with one
  corner loaded a session, because a generated clock can take the other corner's
  latency when both are loaded, and repair hold only where that corner alone
  misses it. The repair pads every narrowly met endpoint unless its margin is
  below zero: with a 5 ps margin the FF session added 266 buffers for a worst
  hold of +2.8 ps and cost 8 SS setup paths up to 74 ps. The margin is now
  -0.001 ps. On this layout neither corner misses, and the database is unchanged.

The project's crossing script had also timed clk to clk_reg hold with no wire
parasitics (the extraction was not handed to the timer), and read -18.2 ps where
the wires give +76.0 ps. It now extracts for timing, and it was seen to fail on a
top whose ``clk_reg`` root delay was cut out (-80.2 ps).

================================  ==============  ==============
Figure                            top-r2          top-r3
================================  ==============  ==============
RTL commit                        8a471de         f696474
cells after synthesis             30,358          29,523
global route, edges short         3               0
router violations                 4               0
clk setup WNS SS, routed (ps)     +1.9            +30.6
hold WNS FF, routed (ps)          +11.9           +4.4
hold buffers                      6,241           6,726
wire length (um)                  581,860         591,982
================================  ==============  ==============

The routed figures are the flow's, with both corners in one session. One corner
alone gives a worst hold of +28.9 ps at SS and +2.8 ps at FF.

Whole sign-off run
------------------

The whole top run (``-j 4``, patience 3, about 51 minutes, commit e55bd49 with the
scan-shift constraints of acbcce2) ended ``SIGNOFF OPEN`` with the sustained rate as
its only miss, which is on the pending list. Excerpt of its report::

    PASS  crossings    3 of 3 items passed, 331 s
    PASS  ir           2 of 2 items passed, 1188 s
    PASS  gatesim      24 of 24 items passed, 1460 s
    PASS  routing      6 of 6 items passed, 1756 s
    PASS  mutants      2 of 2 items passed, 2648 s
    PASS  drc          3 of 3 items passed, 3044 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        3 of 4 items passed, 0 s
            fail bench_lookups_per_kcycle: 911.4 (at least 990) [open: ...]
    SIGNOFF OPEN bikaner_idx (not signed off): 28 passed; open: goals; not applicable:
        frozen, antenna, rebuilt, faults, record

The levels check rests on the lane's whole run on the same RTL, which ended
``SIGNOFF PASS`` with the figures of ``lane-r10`` (setup +81.3 ps SS, hold +10.1 ps
FF). The run's figures went to ``runs/signoff.csv`` with ``--record``.

==================================  ==============  ==============
Sign-off figure                     top-r2          top-r3
==================================  ==============  ==============
setup slack, SS (ps)                +12.9           +54.0
hold slack, FF (ps)                 +5.4            +3.9
static IR drop (% of 0.7 V)         1.58, then      1.12 (7.9 mV)
                                    pass
power (mW)                          131.4           131.6
mutants caught, all / control       28 / 19         28 / 19
gate-level runs                     pass            24 of 24
==================================  ==============  ==============

The project's own checks on this layout (``make checks``) pass but for the
overflow target. Flat timing of the top with its lanes gives setup +30.6 ps SS
and hold +2.5 ps FF in functional mode. The global route leaves one gcell edge in
the north strip and one in the channel over the router's derated capacity by one
track each, both at the east column's west edge (x = 345.4 um), and none over the
real tracks. The detailed route there is clean.
