Global placement gate
=====================

The global placement stage is the end of the lane flow in CI, and it must stop
on constraints that time less than they should, an illegal macro or a loose
supply pin. We fed it one fault at a time, each from the lane's own scan-swapped
database, and it exited 1 every time:

=========================================  ===============================================================
Fault fed in                               What the stage printed
=========================================  ===============================================================
output delay left off 120 lane outputs     ``constraints: Warning: There are 120 unconstrained endpoints.``
``leaf_credits`` for ``leaf_credit``       ``constraint query 'get_ports leaf_credits' matches nothing``
middle SRAM moved onto its western         ``macros u_read.g_slice\[1\].u_sram.u_macro and
neighbour                                  u_read.g_slice\[0\].u_sram.u_macro overlap``
global connection rules cleared and one    ``supply pin _18961_/VDD is not on a POWER net``
cell's VDD disconnected
=========================================  ===============================================================

The constraint faults were given as a settings override (``FLOW_SETTINGS_OVERRIDE``
naming a changed copy of the SDC), the other two as a changed copy of the
database in a folder of their own.

A loose supply pin alone does not trip the gate, because the stage runs
``global_connect`` after placement and mends it. The gate reports what the
connection rules cannot mend, such as a cell whose supply pins match no rule.

A failed stage still writes its database for inspection but leaves its stamp
unwritten, so the next ``make`` runs it again. One of these trials wrote over
the lane's own global placement, and the stage was run again from make.
