# Setup and hold repair on the built trees, at both corners at once
source flow/top/corners.tcl
open_top_stage 11_clock_tree
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_corners 12_repair.before

# The scan enable tree is constant under the functional mode's case analysis,
# so repair would leave its slew alone, which sign-off holds to the limit too.
# The hold delay cells serve hold repair alone, not as repeaters.
set_dont_use $placement_dont_use
unset_case_analysis [get_ports $scan_enable]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports $scan_enable]
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $placement_dont_use
repair_timing -hold -hold_margin $hold_margin

# hold buffers on long nets can break slew limits
set_dont_use $placement_dont_use
repair_design
unset_dont_use $placement_dont_use
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_corners 12_repair
report_clock_balance 12_repair
report_hold_buffers 12_repair
save_stage 12_repair
