# Global route on M2 to M6, repair on its wires, and the congestion it leaves
source flow/common.tcl
source flow/corners.tcl
open_routed_stage 11_repair
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

file mkdir $build/reports

global_route -congestion_report_file $build/reports/12_global_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners 12_global_route.before_repair

# repair on routed estimates, then the touched routes again
global_route -start_incremental
unset_case_analysis [get_ports $scan_enable]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports $scan_enable]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/12_global_route.congestion.rpt
check_placement
global_connect

estimate_parasitics -global_routing
report_corners 12_global_route
check_antennas -report_file $build/reports/12_global_route.antenna.txt
save_stage 12_global_route
