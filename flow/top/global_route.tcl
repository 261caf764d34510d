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

# clk_reg root delay on the global routes
# The clock tree stage sets the clk_reg root delay on placement estimates, on
# which the long clk tree came out 16 to 26 ps earlier at FF than on its global
# routes, while the short clk_reg tree moved 4 to 9 ps. The crossing's hold then
# fell under this stage's margin, and its repair padded up to 210 crossing ends.
# Delay buffers go in front of the clk_reg root again, until no crossing end at
# FF is under this stage's margin. Each one costs the crossing from clk to
# clk_reg as much hold, and aiming at the clock tree's 15 ps took a second
# delay that left 63 hold buffers on that crossing's 37 ends.
set hold_corner [lindex $repair_corners end]
set register_net [[block] findNet $register_clock]
set box [[lindex [[lindex [$register_net getBTerms] 0] getBPins] 0] getBBox]
set core_top [[[block] getCoreArea] yMax]
set register_location [list [microns [$box xMin]] [microns [expr {$core_top - [dbu 2.0]}]]]
set hold [crossing_slack min $register_clock $scan_clock $hold_corner]
puts [format "clk_reg to clk on global routes at %s: worst hold %.1f ps" $hold_corner $hold]
set delays 0
while {$hold < $routed_hold_margin && $delays < 4} {
    # the earlier root delays are held, and are let go for the insertion alone
    set loads {}
    set held {}
    foreach iterm [$register_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            lappend held [get_cells [[$iterm getInst] getName]]
        }
    }
    foreach cell $held {
        unset_dont_touch $cell
    }
    incr delays
    set inst [insert_buffer -buffer_cell $delay_buffer -load_pins $loads -location $register_location \
        -buffer_name clk_reg_route_delay_$delays -net_name clk_reg_route_delay_$delays]
    foreach cell $held {
        set_dont_touch $cell
    }
    detailed_placement
    estimate_parasitics -global_routing
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets -of_objects [get_pins [$inst getName]/Y]]
    set hold [crossing_slack min $register_clock $scan_clock $hold_corner]
    puts [format "delay %d at the clk_reg root on global routes: worst hold %.1f ps, setup at %s %.1f ps" $delays $hold \
        [lindex $repair_corners 0] [crossing_slack max $register_clock $scan_clock [lindex $repair_corners 0]]]
}
puts [format "clk to clk_reg on global routes at %s: worst hold %.1f ps" $hold_corner \
    [crossing_slack min $scan_clock $register_clock $hold_corner]]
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
repair_timing -hold -hold_margin $routed_hold_margin {*}$routed_hold_options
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
