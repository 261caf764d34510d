top-r1: first top synthesis and the reset pins' bound
=====================================================

The top was synthesized with the four lanes as black boxes, at the slow corner.
The first run (``top-r0``) bounded the raw reset pins with a maximum delay of
600 ps, and synthesis reported the clock missed by 227 ps on ``clk_reg``, on the
path from ``rst_reg_n`` to ``cfg_wready``. That path is the reset pin through the
gate on the AXI4-Lite handshake to the pin, about 70 ps. A maximum delay to an
output counts the output's external delay, here the port's 900 ps, so 600 ps
left the path -300 ps.

The bound is now 1,100 ps, which leaves the configuration handshakes 200 ps on
chip and the clears of the synchronizers 1.1 ns. The reset pins keep no hold
check.

==============  ============  ============
Figure          top-r0        top-r1
==============  ============  ============
reset bound     600 ps        1,100 ps
estimate        -227 ps       -4 ps
cells           23,273        22,906
registers       6,538         6,538
SLVT            5.0%          2.3%
==============  ============  ============

The remaining -4 ps is the scan path from ``u_lane3/scan_out[0]`` to the top's
``scan_out[0]``. A black box without Liberty has its outputs counted from 0.4 of
the period, so this figure waits for the lane's timing views.

The top has 22,906 cells against the plan's 13,000. The locked size is 26,000,
so this is within it, but it is 76% over the plan.

The top RTL as of the lane's path fixes (``top-r2``) gives 23,488 cells with
6,620 registers, 2.1% SLVT, and the same -3 ps on the same black-box scan path.
