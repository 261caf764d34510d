lane-r5: the lane after its path fixes, in a wider outline
=========================================================

The lane's RTL was changed to shorten the rebuild, compare and P0 address paths
that ``lane-r3`` reported. Synthesis now gives 21,067 standard cells with 6,136
registers, 7,440 um2 with the SRAMs' Liberty area, and 0.4% SLVT. Both proofs
pass on it.

In the ``lane-r3`` outline (``lane-r4``) the placed cells came to 3,918 um2 and
the expected routed utilization to 56.4%, inside the check's 3 points but over
the target, so the core was sized again::

    routed area = 3,918 x 1.16 + 4,213 = 8,758 um2
    core        = 8,758 / 0.54         = 16,219 um2

That is 3,090 sites by 360 rows, a core of 166.86 x 97.2 um in a die of
169.02 x 99.36 um, 21 um wider than the plan's lane. The check reads 50.1% placed
and 54.0% expected after routing.

==========================  ============  ============
Figure                      lane-r4       lane-r5
==========================  ============  ============
core (um)                   159.68x97.2   166.86x97.2
expected routed             56.4%         54.0%
standard cells              22,538        22,413
SLVT                        3.6%          3.8%
WNS / TNS (ps)              +75.1 / 0     +49.1 / 0
worst hold, ideal (ps)      -7.9          -6.3
==========================  ============  ============

Worst paths
-----------

In both runs the worst path is a lane input, ``reinj_write`` to ``u_entry.stale``.
After the 550 ps outside the lane it passes an inverter, two ANDs that fan the
write flag out to 16 loads, then an AO32, an XNOR and an OR4, OR5, OR5, OR2
reduction, the compare of the beat's node-write count with the lane's. It has
342 ps inside the lane and +49.1 ps of slack in ``lane-r5``. Taking the compare
from a register of the beat, not from the port, would leave the input a flop and
nothing else.

The next 39 endpoints are all compares, 36 in ``u_compare.compare_fence_f`` and
3 in ``u_compare.compare_below``, from ``u_decode.decode_query`` through three
inverters that fan the key bit out to 33 loads and an AO32, AO221, OR5, OR2,
OR3, OR4 reduction (+62.4 ps). The separator rebuild chain of ``lane-r3`` no
longer appears among the 40 worst endpoints.

The wider core moved the placement, and the worst slack fell by 26 ps between
the two runs on the same netlist. We take the difference for placement noise on
a path that runs from a port, whose pins moved with the edge.

Not checked: the clock tree, hold, scan shift mode, routing and extraction, and
the SRAM timing rests on its typical-only view, so these are estimates.
