# Clock trees of the top: register trees on clk and clk_reg, a trunk to the lanes,
# SRAMs on the register tree and the root delays that balance them
source flow/top/corners.tcl
read_top_corners $repair_corners
read_db $build/10_detail_place.odb
apply_hooks
read_constraints $mode_sdc
source $kit/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# port buffers and the scan enable tree
# Inputs held by case analysis get neither a port buffer nor repair, so the
# holds are lifted for both steps.
set held [get_ports [list $scan_enable test_mode]]
unset_case_analysis $held
buffer_ports -inputs -outputs -buffer_cell $port_buffer
# Setup repair removes buffers that it finds of no use, and took the port buffer
# of one configuration input in each of three layouts (cfg_wstrb[3],
# cfg_araddr[2], cfg_wstrb[0]). The buffer or inverter alone on each port's net,
# the one that buffer_ports inserts or one that placement's repair left there
# (where buffer_ports adds none), is kept as it is from here on.
set port_buffers {}
foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend port_buffers [$inst getName]
    }
}
set_dont_touch [get_cells $port_buffers]
puts "[llength $port_buffers] port buffers kept"
estimate_parasitics -placement
set_dont_use $placement_dont_use
repair_design
unset_dont_use $placement_dont_use
set_case_analysis 0 $held
detailed_placement

# macro clock pins off the clock net
# The tree builder would put the lanes and SRAMs on a macro tree of their own.
# The lanes get the trunk instead, and the SRAMs join the register tree.
set clock_net [[block] findNet $clock_port]
set lane_clocks {}
set sram_clocks {}
foreach iterm [$clock_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock]} continue
    if {[$master getName] eq $lane_master} {
        lappend lane_clocks $iterm
    } else {
        lappend sram_clocks $iterm
    }
}
if {[llength $lane_clocks] != 4 || [llength $sram_clocks] != 5} {
    error "found [llength $lane_clocks] lane and [llength $sram_clocks] SRAM clock pins on $clock_port, planned 4 and 5"
}
foreach iterm [concat $lane_clocks $sram_clocks] {
    $iterm disconnect
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# SRAMs on the register tree
# Each clock pin goes to the input net of the nearest leaf buffer that drives
# registers and lies on the free-running part of the tree, behind a buffer of
# the leaf's own kind beside the pin, so that the SRAM is clocked about with
# the registers.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc free_running {net} {
    global clock_port
    while {[$net getName] ne $clock_port} {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 1
}

set leaves {}
foreach net [[block] getNets] {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set registers 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {!$registers || ![free_running $net]} continue
    lappend leaves [list $driver {*}[$driver getLocation]]
}
if {![llength $leaves]} {
    error "no leaf net of the tree drives registers"
}
foreach iterm $sram_clocks {
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach leaf $leaves {
        lassign $leaf driver leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    $iterm connect [[$best findITerm A] getNet]
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set name [string map {\\ {} [ _ ] _ . _ / _} $pin]_clock
    insert_buffer -buffer_cell [[$best getMaster] getName] -load_pins [list $pin] \
        -location [list [expr {[microns $x] - $sram_clock_buffer_offset}] [microns $y]] \
        -buffer_name $name -net_name $name
    puts [format "%s behind %s, beside leaf %s" $pin $name [$best getName]]
}

# lane trunk
# Buffers along the middle of the horizontal channel, each sized alike, so that
# both pairs of lanes see the same path from the clock pin.
set lanes [instances_of $lane_master]
lassign [lmap inst $lanes {$inst getBBox}] north_west north_east south_west south_east
set channel_y [microns [expr {([$south_west yMax] + [$north_west yMin]) / 2}]]
set west_x [microns [lindex [[[lindex $lanes 0] findITerm $clock_port] getAvgXY] 1]]
set east_x [microns [lindex [[[lindex $lanes 1] findITerm $clock_port] getAvgXY] 1]]
set root_x [expr {[microns [[[block] getCoreArea] xMin]] + $trunk_root_offset}]
foreach iterm $lane_clocks {
    $iterm connect $clock_net
}
proc lane_clock_pins {names} {
    return [lmap name $names {string cat $name / $::clock_port}]
}
set trunk {}
lappend trunk [insert_buffer -buffer_cell $trunk_buffer -load_pins [lane_clock_pins {u_lane0 u_lane2}] \
    -location [list $west_x $channel_y] -buffer_name clk_trunk_west -net_name clk_trunk_west]
lappend trunk [insert_buffer -buffer_cell $trunk_buffer -load_pins [lane_clock_pins {u_lane1 u_lane3}] \
    -location [list $east_x $channel_y] -buffer_name clk_trunk_east -net_name clk_trunk_east]
set loads [lmap inst $trunk {string cat [$inst getName] /A}]
lappend trunk [insert_buffer -buffer_cell $trunk_buffer -load_pins $loads \
    -location [list [expr {($west_x + $east_x) / 2}] $channel_y] -buffer_name clk_trunk_middle -net_name clk_trunk_middle]
lappend trunk [insert_buffer -buffer_cell $trunk_buffer -load_pins [list [[lindex $trunk end] getName]/A] \
    -location [list $west_x $channel_y] -buffer_name clk_trunk_repeater -net_name clk_trunk_repeater]
lappend trunk [insert_buffer -buffer_cell $trunk_buffer -load_pins [list [[lindex $trunk end] getName]/A] \
    -location [list $root_x $channel_y] -buffer_name clk_trunk_root -net_name clk_trunk_root]
set trunk_root [lindex $trunk end]

detailed_placement
set ::clock_tree_built 1
estimate_parasitics -placement

# root delays
# A buffer at a time goes in front of the earlier root until the gap is within
# the tolerance. Repair must keep these cells, so they are marked dont_touch
# once all are in.
set root_delays {}
proc root_loads {net except} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $except} {
            lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    return $loads
}

proc delay_root {loads location name} {
    global delay_buffer
    set inst [insert_buffer -buffer_cell $delay_buffer -load_pins $loads -location $location \
        -buffer_name $name -net_name $name]
    lappend ::root_delays $inst
    detailed_placement
    estimate_parasitics -placement
    return $inst
}

set corner [lindex $repair_corners 0]
set lane_pins [lmap inst $lanes {get_pins [$inst getName]/$clock_port}]
set registers [register_clock_pins $scan_clock]
proc lane_gap {} {
    upvar corner corner lane_pins lane_pins registers registers
    set slew [tcl::mathfunc::max {*}[lmap pin $lane_pins {get_property $pin slew_max_rise}]]
    set lanes [expr {[mean_arrival $lane_pins $corner] + [lane_insertion $corner $slew]}]
    return [expr {$lanes - [mean_arrival $registers $corner]}]
}
set gap [lane_gap]
puts [format "lanes against registers at %s: %+.1f ps" $corner $gap]
set delays 0
while {abs($gap) > $lane_balance_tolerance && $delays < 20} {
    if {$gap > 0} {
        set loads [root_loads $clock_net $trunk_root]
    } else {
        set loads [list [$trunk_root getName]/A]
    }
    set inst [delay_root $loads [list $root_x $channel_y] clk_delay]
    if {$gap < 0} {
        set trunk_root $inst
    }
    incr delays
    set last $gap
    set gap [lane_gap]
    puts [format "delay %d at the %s root: %+.1f ps" $delays [expr {$last > 0 ? "register" : "trunk"}] $gap]
    if {$last * $gap < 0} break
}

# The clk_reg delay is set at FF, where the crossing's hold is decided, and
# aims at the worst clk_reg to clk end rather than the mean arrival. With the
# means balanced, the node-write line registers on clk still stood up to 25 ps
# after their configuration words, and hold repair then padded the whole
# crossing (385 ends). Each buffer adds about 14 ps at FF and 21 ps at SS.
set hold_corner [lindex $repair_corners end]
set setup_corner [lindex $repair_corners 0]
set register_net [[block] findNet $register_clock]
set neighbours [register_neighbours]
set configuration [register_clock_pins $register_clock $register_pattern]
proc register_gap {corner} {
    upvar neighbours neighbours configuration configuration
    return [expr {[mean_arrival $configuration $corner] - [mean_arrival $neighbours $corner]}]
}
set box [[lindex [[lindex [$register_net getBTerms] 0] getBPins] 0] getBBox]
set core [[block] getCoreArea]
set register_location [list [microns [$box xMin]] [microns [expr {[$core yMax] - [dbu 2.0]}]]]
set hold [crossing_slack min $register_clock $scan_clock $hold_corner]
puts [format "clk_reg registers against %d neighbours at %s: %+.1f ps, worst crossing hold %.1f ps" \
    [llength $neighbours] $hold_corner [register_gap $hold_corner] $hold]
set delays 0
while {$hold < $register_hold_target && $delays < 30} {
    delay_root [root_loads $register_net ""] $register_location clk_reg_delay
    incr delays
    set hold [crossing_slack min $register_clock $scan_clock $hold_corner]
    puts [format "delay %d at the clk_reg root: %+.1f ps, worst crossing hold %.1f ps" $delays \
        [register_gap $hold_corner] $hold]
}
foreach corner $repair_corners {
    puts [format "clk_reg registers against their neighbours at %s: %+.1f ps, crossing hold %s ps, setup %s ps" \
        $corner [register_gap $corner] [crossing_slack min $register_clock $scan_clock $corner] \
        [crossing_slack max $register_clock $scan_clock $corner]]
}
if {$hold < $register_hold_target} {
    error [format "worst clk_reg to clk hold %.1f ps at %s after %d root delays, target %.1f" \
        $hold $hold_corner $delays $register_hold_target]
}

foreach inst [concat $trunk $root_delays] {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets -of_objects [get_pins [$inst getName]/Y]]
}
check_placement
global_connect

# scan chains again, in clock-leaf order
# Chains 0 to 7 keep their strip of clk flops after lane 3, and chain 8 its
# clk_reg flops. Flops on one leaf now follow each other, where stitching by
# location had put most neighbours in a chain on different leaves.
source flow/scan_order.tcl
set lane3 [[block] findInst u_lane3]
set old {}
set tails {}
set starts {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set lane_output [$lane3 findITerm "$scan_output\[$chain\]"]
    set flops [trace_chain [$lane_output getNet]]
    lappend old $flops
    lappend tails [list [chain_tail "$scan_output\[$chain\]"]]
    lappend starts [lrange [$lane_output getAvgXY] 1 2]
}
set core_entries {}
foreach flops $old {
    foreach inst $flops {
        lappend core_entries [flop_entry $inst]
    }
}
set new [lmap strip [leaf_strips $core_entries $scan_chains] start $starts {strip_from {*}$start $strip}]

set input [[block] findBTerm "$scan_input\[$register_chain\]"]
set flops [trace_chain [$input getNet]]
lappend old $flops
lappend tails [list [chain_tail "$scan_output\[$register_chain\]"]]
set box [[lindex [$input getBPins] 0] getBBox]
lappend new [strip_from [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [lmap inst $flops {flop_entry $inst}]]

set before [lmap flops $old {list [leaf_changes $flops] [chain_length $flops]}]
set removed [restitch $old $new $tails]
set chain 0
foreach flops $new was $before {
    puts [format "chain %d: %d top flops, leaf changes %d (was %d), %.0f um (was %.0f um)" $chain [llength $flops] \
        [leaf_changes $flops] [lindex $was 0] [chain_length $flops] [lindex $was 1]]
    incr chain
}
puts "$removed chain buffers left without loads removed"
write_chains $build/scan_chains.txt $new

# port budgets against the built tree
read_constraints $mode_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
file mkdir $build/reports
report_cts -out_file $build/reports/11_clock_tree.cts.txt
report_clock_balance 11_clock_tree
report_corners 11_clock_tree

save_stage 11_clock_tree
