# Detailed route on M2 to M6, its violations and the antenna check
source flow/common.tcl
source flow/corners.tcl
open_routed_stage 12_global_route
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build/reports

detailed_route -output_drc $build/reports/13_detail_route.drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_routing_layer
check_antennas -report_file $build/reports/13_detail_route.antenna.txt

# Saved before extraction, which drops the router's patches from the database.
save_stage 13_detail_route

extract_parasitics -for_timing -ext_model_file $kit/rcx_patterns.rules
report_corners 13_detail_route
