top_floorplan: the top's outline and the width of the east column
===================================================================

The top is sized around the 2 x 2 lane cluster. With 9.99 um channels (37 rows,
185 sites, under the 10 um limit) the cluster is two lanes plus a channel in each
direction, and the columns and strips take the rest of a die 1.6 times as wide as
tall. The plan's 370 x 232 um came from a 148 x 99 um lane, 12 um strips and
columns of 24 and 40 um. The lane came out wider than planned, so we derived the
outline again three times, each time from the lane's LEF.

First outline
-------------

With the lane at 157.95 x 99.36 um and 12 um strips, the ratio left 46.5 um for
both columns together. We gave the east column the park SRAM (33.25 um), an 8.8 um
band in front of its west-facing pins and the core margin (43.1 um), and the west
column the remaining 12.4 um. The strips came out at 14.85 um, for a die of
381.456 x 238.41 um. Placed without a region (``top-p1``), timing was met, but the
fetch master sat against its north pins (median 63 um from the north edge and 175
um from the south edge) and resolve sat in the north strip, so the ECO's move of
the fetch pins to the south edge would have found them at the wrong end.

Holding the fetch master and resolve unit midway down the east column with a
placement region (``top-p2``) put 2,155 registers and their logic into a band of
41 x 68 um through which the fetch bus, the park SRAM's 256 read bits, the node
line from the configuration slave and the lanes' result and park buses also
pass. Global routing at 30% derating overflowed there, and the rest of the
full-key logic was pushed into the strips and the horizontal channel. The
tightest gcell, at (335.2, 109.4) um, needed 320% of the tracks that detailed
routing can fill, and 1.3% of the die was over 100%.

Fix
---

The east column was widened to about 59 um. The ratio then sets the height, so
the strips grow with it. With the lane at 157.95 um this gave 397.872 x 248.67 um
(``top-p3a``). The lane was then widened to 169.02 um for its own utilization,
and the outline became 419.472 x 262.17 um (``top-p3b``): west column 12.42 um,
east column 59.02 um, strips 26.73 um. The floorplan stage now stops when the
lane's LEF no longer gives the outline in the settings, which is how the second
change was caught.

==========================  ============  ============  ============  ============
Figure                      top-p1        top-p2        top-p3a       top-p3b
==========================  ============  ============  ============  ============
lane (um)                   157.95        157.95        157.95        169.02
die (um)                    381.5x238.4   381.5x238.4   397.9x248.7   419.5x262.2
east column (um)            43.1          43.1          59.6          59.0
midway region               no            yes           yes           yes
placed WNS (ps)             +40.3         +49.1         +15.1         +33.2
overflow at 30% derating    1,764         16,426        5,815         5,825
WNS on global routes (ps)   -46.9         -130.6        -35.3         -119.1
==========================  ============  ============  ============  ============

The die is 10% wider than planned and the strips are more than twice as tall as
their wiring needs. Both follow from the lane's width and the ratio: with 12 um
strips the ratio leaves under 12 um for the two columns together, less than the
park SRAM alone. The extra strip area takes the park receivers, most of the
configuration slave and part of the reorder logic.

Not checked: routing and the clock tree. The overflow figures come from a
global route run by hand on the placed database with a flat 0.3 adjustment, not
from the routing flow.
