Lane and top rebuilt on the 384-entry window (lane-r11, top-r4)
================================================================

Both levels were rebuilt from a clean checkout of commit d77223e by ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` (started 05:52 UTC), which also made the ECO revision (``eco-r2``) and
the hand-off views. The build carries four changes against the signed-off lane ``lane-r10`` and
the base top ``top-r3``: the 9-bit sequence number and the packed reorder buffer (``top-rate-window``),
the scan chains restitched in clock-leaf order after the tree and the ``clk_reg`` root delay set
at FF (``hold-buffers``), hold repair on global routes only at the ends under its margin, now 10
ps, and the midway region's lower top edge with the congestion reports emptied before routing
(``top-overflow``). The layout of every level took ten minutes at eight threads.

The lane's whole run ends ``SIGNOFF PASS`` (06:00 to 06:18 UTC). The top's whole run ends
``SIGNOFF OPEN``, with every check passing but the listed sustained-rate goal (06:18 to 07:15)::

    SIGNOFF PASS idx_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    OPEN  goals        4 of 5 items passed, 0 s
            fail bench_lookups_per_kcycle: 954.9 (at least 990) [open: 954.9 of 990 after three attempts; ...]
    SIGNOFF OPEN bikaner_idx (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

==================================  ====================  ====================
Figure                              Before                After (d77223e)
==================================  ====================  ====================
lane setup SS / hold FF (sign-off)  +81.3 / +10.1 ps      +65.1 / +15.0 ps
top setup SS / hold FF (sign-off)   +54.0 / +3.9 ps       +25.7 / +5.3 ps
lane static IR drop                 0.11%                 0.13%
top static IR drop                  1.12%                 1.12%
top power (sign-off, TT)            --                    132.2 mW
lane power (sign-off, TT)           --                    25.3 mW
lane cells placed, taps included    28,510                27,118
top cells placed, taps included     51,588                46,142
lane hold buffers                   2,689                 1,264
top hold buffers                    6,726                 608
top global route overflow           2 edges by 1 track    none
top synthesized cells               29,523                30,500
bench ``lookups_per_kcycle``        911.4                 954.9
mutants caught, lane / top          27 / 28 of 30         27 / 29 of 30
router violations, both levels      0                     0
==================================  ====================  ====================

Before is run A (lane) and run B (top) of the README's earlier table, on layouts ``lane-r10``
and ``top-r3``. The lane places 1,392 fewer cells, most of them hold buffers (the specification's
section Size as built gives the classes). The top's hold buffers fell from 6,726 to 608. Its worst setup path at SS is now the
scan input ``scan_in[6]`` into lane 0 (+25.7 ps at the scan ports' 0.5 ns budget in the functional
mode), and its worst hold path at FF is ``fetch_rdata[63]`` into ``u_fetch.response_data[63]``
(+5.3 ps). The top's overflow of ``top-r3`` came from a congestion report left by an earlier
route (``top-overflow``, second round). With the reports emptied, the global route of this build
reports no edge over its derated capacity, at the first route and after repair.

The flow's own reports gave +33.4 ps setup at SS and +3.0 ps hold at FF on the top (sign-off
+25.7 and +5.3), and +65.7 / +12.2 ps on the lane (sign-off +65.1 and +15.0).

Mutant survivors of the lane's run are 8 (a scan output stuck at 0, which the bench cannot see),
15 and 91 (the lane's result register loading when no result leaves, or its hold path forced,
which changes only values that ``leaf_valid`` does not mark, so nothing the interface defines),
and 28 (bit 3 of the fence byte carried from the compare stage stuck at 0 when the lower span is
settled). Mutant 28 changes the decision rule and needs a case like the one that caught the
top's fence mutant 21 (``verification``). It was not written in this revision and stands as an
open item. The top's survivors are 15 (scan) and 97 (the order of two fetch requests, which the
interface leaves free), as before.

Not run here: the base's flat timing, scan shift and the other own checks are the ``make
checks`` step of the same run (``release-1.0``).
