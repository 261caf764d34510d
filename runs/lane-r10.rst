lane-r10: the lane at 54% routed utilization, and its whole sign-off run
========================================================================

Run ``lane-r9`` took the current lane RTL (the stale check on the
re-injection's last beat) through every stage on the 3,090-site core of
``lane-r8``. It routed clean with setup +36.8 ps at SS and hold +10.7 ps at FF,
but filled only 51.7% of the core (8,380 of 16,219 um2), outside the 54% target
and its 2-point tolerance.

The core was cut by 134 sites, to 2,956 sites a row and a die of 161.784 x
99.36 um, so that the same cells and SRAMs fill 54%. The logic beside the SRAM
column lost about 7% of its area. Global routing then reported its tightest
gcell at 101% of what detailed routing can fill, with 2 edges over the
adjusted capacity and free tracks on each, and the router ended with no
violations.

Results
-------

==========================  ==============  ==============
Figure                      lane-r9         lane-r10
==========================  ==============  ==============
core sites a row            3,090           2,956
die (um)                    169.02 x 99.36  161.784 x 99.36
utilization, routed         51.7%           54.0%
setup WNS SS, flow (ps)     +36.8           +67.3
hold WNS FF, flow (ps)      +10.7           +13.0
router violations           0               0
wire length (um)            232,209         230,961
==========================  ==============  ==============

Whole sign-off run
------------------

The whole lane run on ``lane-r10`` (commit 578e027, RTL unchanged since
8a471de) ended ``SIGNOFF FAIL``, and only because two rows of the pending list
no longer failed (gate-level simulation and record); both rows were removed.
Excerpt of its report::

    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        13 of 13 items passed
    FAIL  gatesim      20 of 21 items passed
            fail pending/*: nothing fails under the pending row idx_lane:gatesim: remove the row
    PASS  power        3 of 3 items passed
    OPEN  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    PASS  ir           2 of 2 items passed
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row idx_lane:record: remove the row

Its figures went to ``runs/signoff.csv`` with ``--record``. Setup slack is
+81.3 ps at SS and hold +10.1 ps at FF (+36.9 ps at SS), the tree's latency is
191 ps at SS with 17.5 ps of skew, the workload's power is 25.3 mW (17.5 mW of
it in the SRAMs) and the static IR drop is 0.11% (0.79 mV). The DRC deck ran on
36 of the die's 170 windows, as the command chooses, with no violation.

Not done
--------

Six mutants survive (24 of 30 caught, 19 of 20 control mutants), so the lane's
run is open on that item. The antenna check does not apply, because the kit
has no antenna rules.

Second whole run
----------------

After the testbench gained the ``protocol`` run (``runs/verification.rst``),
which catches three of the six survivors on lane 0, the whole lane run was
repeated on the same layout (commit 7f78920) and ended ``SIGNOFF PASS``, with
mutants at 27 of 30 and 19 of 20 control mutants, and gate-level simulation at
22 of 22 items. Its figures replaced the first run's in ``runs/signoff.csv``.
