top-overflow: strip and channel overflow at the east column's west edge
=======================================================================

The top's global route of layout ``top-r3`` left two gcell edges over the router's
derated capacity by one track each, both in the gcell column at x = 345.42 to
345.99 um, which holds the lanes' east edge (345.96 um). One is in the top row of
the horizontal channel, the other in the north strip. Neither was over the real
tracks and the detailed route there was clean, but ``checks-overflow`` failed on
both. In the channel the cause was not a shortage of tracks at that column but
where the fetch and resolve units sit in the east column, and the fix moves
their region. The north strip passes after the fix but with little margin.

Capacity and use of the two edges
---------------------------------

The router keeps, for each gcell and layer, the raw track count and a usage that
adds what it holds back (blockages and the 25% adjustment) to the wires. We
routed a copy of ``12_repair.odb`` with its signal nets taken out, so that the
stored usage is the held-back part alone. Derated capacity is then the raw count
less that part, and the wires are the routed usage less it. The same copy with
the adjustment at 0 gives the real tracks. Figures are derated capacity / wires,
on the base's global route (``build/bikaner_idx/13_global_route.odb``).

=============  ==============================  =====  =====  =====  ========  ====  ===========
Edge           gcell (um)                      M2     M4     M6     capacity  use   real tracks
=============  ==============================  =====  =====  =====  ========  ====  ===========
channel        345.42-345.99 x 135.66-136.23   7 / 7  6 / 6  3 / 4  16        17    23 of 35
north strip    345.42-345.99 x 237.12-237.69   6 / 6  7 / 7  6 / 7  19        20    27 of 36
=============  ==============================  =====  =====  =====  ========  ====  ===========

What takes the tracks:

* Channel edge. The north lanes' bottom edge (y = 136.08 um) enters this gcell
  row by 0.15 um, which leaves 16 derated tracks in the row along the whole
  channel against 25 in the row below. Neither straps nor cells touch it: the
  core's straps stop 1 um short of the lanes, and copies without the straps or
  without the cells kept 16.
* North strip edge. The row has 24 derated tracks with neither cells nor straps.
  The core's M5 pair at x = 345.54 (VDD) and 345.73 um (VSS) drops to the M2 rails
  through stacked vias at every rail, whose M4 pads take 2 tracks, and the cells
  in the gcell take 3 on M2.

The channel edge carried 11 nets. Five were clock nets: two row-gate outputs of
``u_resolve`` into leaf buffers that the clock tree had put in the channel at
x = 343 to 346 um, two leaf nets back out to the resolve rows, and one tree net.
The other six joined cells in the channel's east end to the east column. Of the
259 nets that cross x = 345.99 um in the channel's rows, 191 join cells in the
channel's last 16 um to the east column and 42 reach further along the channel.
That stretch is empty after placement, but after the clock tree it held 255
cells and after global route 143, about three quarters of them with every net in
the east column or in the same stretch. The north strip edge carried 20 nets,
mostly repeaters in the strip's lowest rows driving park receivers beside the
park SRAM, which turn south at the lanes' corner.

Why the wiring gathers there
----------------------------

The midway region ran from y = 97.1 to 165.1 um, centred on the channel
(131.1 um), but placement pulls the fetch and resolve units north, towards the
fetch pins and the park SRAM. They filled the region from its top edge down and
left its bottom third nearly empty. Mean cell area over row area in 8 um bands of
the east column (x 347 to 403 um) after repair, with the scripts of 4081ae4:

==========  ============  ============
y (um)      top at 165.1  top at 150.1
==========  ============  ============
168 to 176  53%           45%
160 to 168  58%           59%
128 to 160  50 to 52%     50 to 57%
120 to 128  22%           53%
112 to 120  11%           41%
104 to 112  2%            20%
96 to 104   18%           26%
==========  ============  ============

With the units above the channel, the channel's wiring into the east column
turned north as it left the channel, in the row cut by the lane's edge, and the
clock tree and repair put about 130 of the column's cells into the channel's east
end, most of them wired back into the column alone.

Adding capacity at the edge did not help: the router filled what it was given and
left one track over in the same rows. The trials below used the scripts of
036ea8d. Those that change only capacity restart at global route from the base's
``12_repair.odb`` on the same placement, the others restart from ``6_scan_swap.odb``
or, for the power grid, ``3_pins.odb``. Overflow is the total of the flow's regions
report, in tracks.

=======================================  ==============  ==================  ========
Trial (global route)                     channel         north strip         overflow
=======================================  ==============  ==================  ========
base, scripts of 036ea8d                 1 edge, 1       1 edge, 1           54
M6 and M7 adjustment 20%                 2 edges, 4      1 edge, 1           61
M5 pair at 345.54 um taken out, same     1 edge, 2       0                   48
placement
core straps taken out 4.3 um east of     2 edges, 6      0                   56
the lanes, same placement
hard blockage over the channel's last    1 edge, 1       1 edge, 1           68
10.8 um (cells moved to x 330 to 335)
45 column cells moved out of the         3 edges, 5      1 edge, 1           47
channel before the first route
region top at 145.1 / 150.1 / 155.1 um   0 / 0 / 0       2 / 0 / 4 edges     4 / 20 / 21
region top 145.1 / 150.1 um, M5 pair     0 / 0           2 / 1 edges         6 / 22
taken out
=======================================  ==============  ==================  ========

The channel passed in all five layouts with the region lowered and failed in
every other one.

Fix
---

The region's top edge moves from 165.1 to 150.1 um (``flow/top/settings.tcl``,
commit f1331f4), so that the filled part, about 112 to 150 um, is level with the
channel. Its centre is then 139 um below the fetch pins on the north edge and
124 um above those of the ECO revision on the south edge. The power grid and the
routing adjustment are unchanged.

Results
-------

Both layouts were run from the base's ``6_scan_swap.odb`` through global route and
detailed route with the stage scripts of the named commit, as ``flow/top.mk``
runs them (``$(PNR) flow/top/STAGE.tcl`` with ``TOP_ENV``, and the hooks from the
clock tree on), four threads, into ``build/overflow/control_head`` and
``build/overflow/final``. The check was ``make checks-overflow
TOP_GLOBAL_ROUTE_DB=B/13_global_route.odb
TOP_CONGESTION_REPORT=B/reports/13_global_route.congestion.rpt CHECKS=B/checks``.
The scripts of 036ea8d reproduced the base's global route exactly from
``3_pins.odb``.

=========================================  ========================  ========================
Figure                                     before (4081ae4)          after (f1331f4)
=========================================  ========================  ========================
``overflow north strip horizontal``        1 edge by 1 track, FAIL   0, PASS
``overflow channel horizontal``            1 edge by 2 tracks, FAIL  0, PASS
other four lines of the check              PASS                      PASS
edges over, with capacity / use            (345.42, 235.98) 24 / 25  none
                                           (345.42, 135.66) 16 / 18
overflow after repair, tracks              32                        9
  of it in the east column                 29                        9
edges over derated capacity (router)       46                        12
overflow of the first route, tracks        48                        13
edges short of real tracks                 0                         0
nets crossing the channel's east end       263                       142
cells in the channel's last 16 um          134                       55
setup, SS, global route (ps)               +27.8                     +38.7
hold, SS, global route (ps)                +35.2                     +34.2
setup, FF, global route (ps)               +129.3                    +130.4
hold, FF, global route (ps)                +13.3                     +14.5
router violations                          0                         0
setup, SS, detailed route (ps)             +25.5                     +11.7
hold, FF, detailed route (ps)              +12.9                     +14.6
=========================================  ========================  ========================

The base layout ``top-r3`` gave 1 edge by 1 track in each failing line (run C).
Slack is the worst over the path groups of ``reports/*.groups.txt``. After
detailed routing the SS setup slack falls to +11.7 ps on the configuration shift
register into ``u_reorder.out_data[28]``, a path outside the region that the
routed ECO has not yet seen.

Open points and what was not run
--------------------------------

The north strip passes in this layout, but in four of the five layouts above it
was over by one track on one to four edges of its lowest gcell rows near the same
column, each time in the lowest (y = 235.41 to 235.98 um, 20 derated tracks,
which the lanes' top edge enters by 0.03 um), on repeaters that feed the park
receivers beside the park SRAM. Its margin is therefore thin, and
the placement of those receivers is the next thing to look at.

Not run: the routed ECO, fill, the final database and GDS, the hand-off views,
the ECO revision on the new base, ``make checks`` beyond ``checks-overflow``
(scan shift was restitched by placement and not checked), static IR drop and every
sign-off check. The README's figures still describe ``top-r3``.

Second round: the failure on the new base
-----------------------------------------

On the base built with the new RTL (``build/bikaner_idx``), ``checks-overflow``
failed again by one track on one edge in the north strip and one in the channel.
Those figures did not come from that route. The route of the build ended with no
gcell edge over capacity (the router's final table is all zeros), but
``reports/13_global_route.congestion.rpt`` was dated 2026-12-22 21:48, seven
hours before the route (05:10), and held the 48 markers of an earlier route. The
router writes its congestion report only when some edge is left over capacity,
and a clean route leaves an older file alone. The stage's regions report and its
detailed-route gate read the same files (``overflow 54``, ``first_overflow 50``
in the build's gate file, against 0 and 0 on a fresh route of the same database).

Both points were tried on a copy of the base's ``12_repair.odb``. With the stale
report copied into the reports folder, a clean route left it at 19,243 bytes. With
``-congestion_iterations 1``, which leaves overflow, the router overwrote an
emptied file (53,634 bytes).

The fix empties both congestion reports before the first route
(``flow/top/global_route.tcl``, commit 6793839). An empty report then means that
the route has no edge over capacity, and a route that does keep some still writes
its own markers, which the hold placement below shows.

The gcell grid
~~~~~~~~~~~~~~

The router's gcells are 0.57 um square with the origin at (0, 0), so the lane
edges cut into four rows:

==========================  ========  ===================  ==============
Edge                        y (um)    gcell row (um)       cut by the lane
==========================  ========  ===================  ==============
north lanes, top            235.44    235.41 to 235.98     0.03
north lanes, bottom         136.08    135.66 to 136.23     0.15
south lanes, top            126.12    125.97 to 126.54     0.15
south lanes, bottom         26.76     26.22 to 26.79       0.03
==========================  ========  ===================  ==============

Aligning the grid to these edges could not be done with this router. With
``-grid_origin {0 420}`` its log gives the new origin, but the gcell lines in the
database stay at 0, 0.57, 1.14 um and both congestion reports are byte for byte
those of the run without it. A gcell grid set in the database before the route
(lines at 0, 0.42, 0.99 um) was replaced by the router's own. Moving the lanes
onto gcell lines is not possible either, because their y must stay on the
0.048 um pin tracks and the 0.27 um rows, and the first spacing shared with the
0.57 um gcells is 41.04 um.

Results
~~~~~~~

Each placement's ``12_repair.odb`` was copied into ``build/overflow2/NAME`` with
the base's congestion reports beside it, as in a rebuilt folder, and the global
route stage was run as ``flow/top.mk`` runs it (``TOP_ENV``, the hooks, four
threads). The scripts are those of 8802551 before the fix and 6793839 after it.
The check was ``make checks-overflow TOP_GLOBAL_ROUTE_DB=B/13_global_route.odb
TOP_CONGESTION_REPORT=B/reports/13_global_route.congestion.rpt CHECKS=B/checks``.
Slack is the worst over the path groups, in ps.

================================  ======================  ======================
Placement and figure              before (8802551)        after (6793839)
================================  ======================  ======================
base: north strip horizontal      1 edge by 1, FAIL       0, PASS
base: channel horizontal          1 edge by 1, FAIL       0, PASS
base: gate overflow, first        54, 50 (stale)          0, 0
base: setup SS, hold FF           +23.3, +10.1            +23.3, +10.1
``build/hold/top``: channel       1 edge by 1, FAIL       1 edge by 1, FAIL
``build/hold/top``: others        PASS                    PASS
``build/hold/top``: setup, hold   +23.8, +10.2            +23.8, +10.2
``build/overflow/final``: all     PASS                    PASS
``build/overflow/final``: s, h    +50.3, +10.2            +50.3, +10.2
================================  ======================  ======================

The route itself is unchanged by the fix, so the slack is the same before and
after. On ``build/hold/top`` the failing edge is the clipped channel row at the
lanes' east edge again (345.42 to 345.99 x 135.66 to 136.23 um, capacity 16, use
17). The same placement passed with the 5 ps hold margin of 8165ff7, so that
edge still has about one track of margin and depends on how many hold buffers the
repair puts in the channel's east end.

Open points and what was not run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clipped channel row is not fixed. The router cuts its own capacity in the
rows that a lane edge enters (16 derated tracks where 0.75 of the 23 real tracks counted in the first round
would give 17), and neither the grid nor the lanes can move to avoid them. The
region adjustment only takes capacity away. Detailed routing, the routed ECO, fill
and ``make checks`` beyond ``checks-overflow`` were not run on any of the three
placements, and the base build was not rerun with the fix.
