# Detailed route on M2 to M7, once at most route_gate_short_edges gcell edges lack
# tracks and timing is nearly met, with the router's violations and the antenna check
source flow/top/corners.tcl

set file [open $build/reports/13_global_route.gate.txt]
set gate [read $file]
close $file
regexp -line {^short_edges (\S+)} $gate -> short_edges
regexp -line {^clock_wns (\S+)} $gate -> clock_wns
if {$short_edges > $route_gate_short_edges} {
    error "global route leaves $short_edges gcell edges with more wires than tracks (at most $route_gate_short_edges)"
}
if {$short_edges > 0} {
    puts "note: $short_edges gcell edges short of tracks accepted by route_gate_short_edges"
}
if {$clock_wns < $route_gate_wns} {
    error "global route misses timing by more than $route_gate_wns ps: worst clock slack $clock_wns ps"
}

open_top_stage 13_global_route
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build/reports

detailed_route -output_drc $build/reports/14_detail_route.first.drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_routing_layer

# second pass on what the router left
# Nets named in the router's violations lose their wires and are routed again
# from new guides, with every other wire kept. The last violations of a route
# are usually two or three nets crowded at one pin, and another try with the
# neighbours in place mends them.
set file [open $build/reports/14_detail_route.first.drc.rpt]
set failed [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $file]]]
close $file
dict for {layers adjustment} $routing_adjustment {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental
foreach source $failed {
    set net [[block] findNet [string range $source 4 end]]
    if {$net eq "NULL"} {
        error "the router's report names $source, which the database does not hold"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
puts "second pass: [llength $failed] nets rerouted"
detailed_route -output_drc $build/reports/14_detail_route.drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_routing_layer
check_antennas -report_file $build/reports/14_detail_route.antenna.txt

# Saved before extraction, which drops the router's patches from the database.
save_stage 14_detail_route

extract_parasitics -for_timing -ext_model_file $kit/rcx_patterns.rules
report_corners 14_detail_route
report_groups 14_detail_route
report_clock_balance 14_detail_route
