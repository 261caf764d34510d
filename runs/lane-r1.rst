lane-r1: first placed lane
==========================

The first synthesis of the lane RTL gave 17,556 standard cells with 5,805
registers and 6,992 um2 including the three SRAMs' Liberty area, with 0.5% SLVT.
We placed it in a core of 145.8 x 97.2 um (2,700 sites by 360 rows), with the
three SRAMs 5.04 um apart against the east edge and rows cut 2.5 um around each
SRAM, which left no rows in the two gaps.

Timing at placement was met (WNS +69.8 ps, TNS 0), but legalization moved cells
up to 44.5 um. They were inverters and buffers that repair had put on the nets of
the middle and eastern SRAMs' pins, which lie in the gaps:

========================  ====================  ===================
Cell                      Global placement      Legal place
========================  ====================  ===================
``_18327_`` INVxp67       129.18, 49.25         128.79, 5.13
``rebuffer2158`` INVx2    129.92, 49.57         129.92, 5.13
``rebuffer1567`` INVxp67  130.54, 52.16         132.62, 93.96
========================  ====================  ===================

The nearest rows were the strips above and below the SRAM column, so every such
cell would add a 40 um detour, and the hold buffers that the SRAM inputs need
later (about five an input) would go the same way.

Fix
---

The gaps were widened to 6.48 um and the halo cut to 1.08 um, which leaves a
4.3 um column of rows in each gap for the buffers of the pins of the SRAM to its
east. Placement blockages now cover each SRAM with its halo rather than the whole
column. The core was also widened for the 54% target (``lane-r2``).

================  ===========  ===========
Figure            lane-r1      lane-r2
================  ===========  ===========
core (um)         145.8x97.2   155.79x97.2
SRAM gap (um)     5.04         6.48
rows in gaps      none         4.32 um
max displacement  44.5 um      10.3 um
WNS (ps)          +69.8        +76.9
placed area       54% of core  50.5% of core
================  ===========  ===========

Not checked: hold and clock skew, which wait for the clock tree, and routing.
