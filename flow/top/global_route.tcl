# Global route on M2 to M7, judged before repair, then repair on its wires
source flow/top/corners.tcl
open_top_stage 12_repair
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layers adjustment} $routing_adjustment {
    set_global_routing_layer_adjustment $layers $adjustment
}
set reports $build/reports
file mkdir $reports

# empty congestion reports
# The router writes a congestion report only when some gcell edge is left over
# capacity, and a clean route leaves an older file in place. Both reports are
# emptied before routing, so that an empty one means no edge is over and the
# stage and checks-overflow never read a report of an earlier route.
foreach report {13_global_route.first.congestion.rpt 13_global_route.congestion.rpt} {
    close [open $reports/$report w]
}

# first route, as placed
global_route -allow_congestion -verbose -congestion_report_file $reports/13_global_route.first.congestion.rpt
lassign [report_congestion_regions $reports/13_global_route.first.congestion.rpt 13_global_route.first] \
    first_overflow first_short
estimate_parasitics -global_routing
report_groups 13_global_route.first

# repair on routed estimates, then the touched routes again
# The hold delay cells serve hold repair alone, not as repeaters.
global_route -start_incremental

set_dont_use $placement_dont_use
unset_case_analysis [get_ports $scan_enable]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports $scan_enable]
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $placement_dont_use
# The layout program's hooks can add options, such as one that pads only the
# ends under the margin.
if {![info exists routed_hold_options]} {
    set routed_hold_options {}
}
# The crossings between clk and clk_reg are left out of this repair. Their
# global-route estimate put the clk registers 26 ps later at FF than the clock
# tree's estimate, and 42 ps later than the extracted wires did. The repair then
# padded up to 210 crossing ends, which kept 40 ps of hold at FF on the routed
# database. Their hold is set by the clk_reg root delay at the clock tree, and
# the routed ECO stage, on extracted wires, pads any real miss.
set_false_path -hold -from [get_clocks $register_clock] -to [get_clocks $scan_clock]
set_false_path -hold -from [get_clocks $scan_clock] -to [get_clocks $register_clock]
repair_timing -hold -hold_margin $routed_hold_margin {*}$routed_hold_options
unset_path_exceptions -hold -from [get_clocks $register_clock] -to [get_clocks $scan_clock]
unset_path_exceptions -hold -from [get_clocks $scan_clock] -to [get_clocks $register_clock]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/13_global_route.congestion.rpt
check_placement
global_connect

lassign [report_congestion_regions $reports/13_global_route.congestion.rpt 13_global_route] overflow short
estimate_parasitics -global_routing
report_corners 13_global_route
report_groups 13_global_route
report_clock_balance 13_global_route
report_hold_buffers 13_global_route
check_antennas -report_file $reports/13_global_route.antenna.txt

# what detailed routing is allowed on
set worst {}
dict for {key value} [group_slacks] {
    lassign $key corner side group
    if {$group in [list $scan_clock $register_clock]} {
        lappend worst [lindex $value 0]
    }
}
set gate [open $reports/13_global_route.gate.txt w]
puts $gate "overflow $overflow"
puts $gate "short_edges $short"
puts $gate "first_overflow $first_overflow"
puts $gate "first_short_edges $first_short"
puts $gate "clock_wns [tcl::mathfunc::min {*}$worst]"
close $gate

save_stage 13_global_route
