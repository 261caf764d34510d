Floorplan check on mis-set settings
===================================

``checks/floorplan_check.tcl`` holds the placed lane and ``flow/lane/settings.tcl``
to the plan's floorplan and scan targets and to the locked routing limits. To see
it fail, we ran it on the placed ``lane-r2`` database with a settings override
(``FLOW_SETTINGS_OVERRIDE``) that moved ``leaf_credit`` to the west edge, set
seven scan chains and raised the top routing layer to M7::

    set scan_chains 7
    set top_routing_layer M7
    set pin_sides [string map {{leaf_credit} {}} $pin_sides]
    lappend pin_sides left leaf_credit

It exited 1 with three faults, one for each mis-set value, while the layout's own
items passed::

    ok   utilization 50.5% placed, 54.1% expected routed (target 54%)
    ok   3 SRAMs in a row, R0, pin edges west
    ok   SRAM keep-outs empty
    FAIL pins: settings: leaf_credit on left, planned top
    FAIL settings: 7 scan chains, target 8
    ok   8 chains of 725 to 726 flops on clk, 5805 scan flops
    FAIL settings: signals up to M7 (M2-M6), limit M6
    ok   signals to M6, supply pins on M6
    floorplan check: 3 faults

Without the override the same database passes, with every item ok. The first
version of the scan trace also failed on the real layout: chains 0 and 1 did not
seem to end on their ``scan_out`` port, because repair had put a buffer between
the last flop and the port. The trace now passes buffers and inverters, so hold
buffers on the chains will not trip it either.

A layout fault fails it too. We copied the placed database, turned the middle
SRAM to MX, unfixed it and moved one cell (``_17927_``) into the western SRAM's
halo. The check exited 1 with five faults::

    FAIL u_read.g_slice\[1\].u_sram.u_macro is MX, not R0
    FAIL u_read.g_slice\[1\].u_sram.u_macro is not fixed
    FAIL u_read.g_slice\[1\].u_sram.u_macro is not beside its western neighbour (gap 6.50 um)
    FAIL u_read.g_slice\[2\].u_sram.u_macro is not beside its western neighbour (gap 6.50 um)
    FAIL 17 cells inside SRAM keep-outs, such as _17927_ _24022_ _24319_
