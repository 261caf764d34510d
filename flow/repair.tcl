# Setup and hold repair on the built tree, at both corners at once
source flow/common.tcl
source flow/corners.tcl
open_routed_stage 10_clock_tree
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# The scan enable tree is constant under the functional mode's case analysis,
# so repair would leave its slew alone, which sign-off holds to the limit too.
unset_case_analysis [get_ports $scan_enable]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports $scan_enable]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# hold buffers on long nets can break slew limits
repair_design
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_corners 11_repair
save_stage 11_repair
