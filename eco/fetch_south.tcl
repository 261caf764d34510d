# ECO: the fetch bus moves to the south edge, with new port buffers and repeaters
source flow/top/corners.tcl
set repair_corners {SS}
read_top_corners $repair_corners
read_db $eco_base
apply_hooks
set ::clock_tree_built 1
read_constraints $mode_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layers adjustment} $routing_adjustment {
    set_global_routing_layer_adjustment $layers $adjustment
}
file mkdir $build/reports

extract_parasitics -for_timing -ext_model_file $kit/rcx_patterns.rules
report_corners 14_fetch_south.before

# every cell of the base and where it stands
set before {}
foreach inst [[block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
remove_fillers
global_route -start_incremental

# pins, one every fetch_pitch from fetch_start on the south edge
set die [[block] getDieArea]
set y [microns [$die yMin]]
set x $fetch_start
set pin_x {}
foreach entry $fetch_order {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $entry -> bus first last]} {
        set step [expr {$first > $last ? -1 : 1}]
        set names {}
        for {set bit $first} {$bit != $last + $step} {incr bit $step} {
            lappend names "$bus\[$bit\]"
        }
    } else {
        set names [list $entry]
    }
    foreach name $names {
        place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x $y] -force_to_die_boundary
        dict set pin_x $name $x
        set x [expr {$x + $fetch_pitch}]
    }
}
if {[dict size $pin_x] != [llength [get_ports fetch_*]]} {
    error "fetch order covers [dict size $pin_x] of [llength [get_ports fetch_*]] fetch ports"
}

# Repeaters and hold cells between a port buffer and the logic were placed for
# the north pins. They are taken out, so that repair buffers the new routes.
proc is_repeater {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match BUFx* $master] || [string match HB* $master]}]
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}
proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

set port_buffers {}
set repeaters {}
dict for {name x} $pin_x {
    set bterm [[block] findBTerm $name]
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT"} {
        set buffer [[lindex [$net getITerms] 0] getInst]
        set queue [list $buffer]
        while {[llength $queue]} {
            set queue [lassign $queue inst]
            foreach iterm [[output_net $inst] getITerms] {
                set load [$iterm getInst]
                if {![$iterm isOutputSignal] && [is_repeater $load]} {
                    lappend repeaters [$load getName]
                    lappend queue $load
                }
            }
        }
    } else {
        set buffer [driver_of $net]
        set inst $buffer
        while {1} {
            set net_in [input_net $inst]
            set driver [driver_of $net_in]
            if {$driver eq "NULL" || ![is_repeater $driver] || [llength [$net_in getITerms]] != 2} {
                break
            }
            lappend repeaters [$driver getName]
            set inst $driver
        }
    }
    if {[llength [$net getITerms]] != 1 || ![is_repeater $buffer]} {
        error "port $name has no lone port buffer"
    }
    dict set port_buffers $name $buffer
}
puts "fetch ports [dict size $port_buffers], repeaters taken out [llength $repeaters]"
# The port buffers are kept cells, and the remover leaves the repeaters beside
# them alone (RSZ-0097) unless they are freed for it. Hold repair may have put
# the base's kept buffer inward of a hold cell, so chains are freed too.
dict for {name buffer} $port_buffers {
    $buffer setDoNotTouch 0
}
foreach name $repeaters {
    [[block] findInst $name] setDoNotTouch 0
}
if {[llength $repeaters]} {
    remove_buffers {*}$repeaters
}
dict for {name buffer} $port_buffers {
    $buffer setDoNotTouch 1
}
foreach name $repeaters {
    if {[[block] findInst $name] ne "NULL"} {
        error "repeater $name is still in place"
    }
}

# each port buffer beside its pin, in the rows above the core's south edge
set core [[block] getCoreArea]
set row_bottom [microns [$core yMin]]
set index 0
dict for {name buffer} $port_buffers {
    set width [microns [[$buffer getMaster] getWidth]]
    set row [expr {$index % $eco_port_buffer_rows}]
    set bx [expr {[dict get $pin_x $name] - $width / 2}]
    set by [expr {$row_bottom + $row * $row_height}]
    $buffer setLocation [dbu [snap $bx 0 $site_width]] [dbu $by]
    $buffer setPlacementStatus PLACED
    incr index
}

set moved {}
dict for {name buffer} $port_buffers {
    dict set moved [$buffer getName] 1
}

# nets of the port buffers, which all lose their wires
set fetch_nets {}
dict for {name buffer} $port_buffers {
    foreach iterm [$buffer getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set fetch_nets [$net getName] 1
        }
    }
}

# slew and capacitance of the new routes
estimate_parasitics -placement
set_dont_use $placement_dont_use
repair_design -slew_margin $slew_margin

# Setup repair sizes every cell that it is free to size, so it may change only
# the port buffers, the repeaters on the fetch nets and the cells beside them.
set free {}
foreach inst [[block] getInsts] {
    if {[dict exists $before [$inst getName]] && ![dict exists $moved [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach neighbour [$net getITerms] {
            dict set free [[$neighbour getInst] getName] 1
        }
    }
}

# The cells on paths from and to the query and result ports, whose budgets the
# ECO raises, where the base's slack does not cover the change.
set odb_names {}
foreach inst [[block] getInsts] {
    dict set odb_names [string map {\\ {}} [$inst getName]] [$inst getName]
}
set budget_ends [concat \
    [find_timing_paths -path_delay max -to [get_ports {query_ready result_valid result_data[*]}] \
        -group_path_count 10000 -endpoint_path_count 1 -slack_max $eco_setup_margin] \
    [find_timing_paths -path_delay max -from [get_ports {query_valid query_key[*] query_tag[*] result_ready}] \
        -group_path_count 10000 -endpoint_path_count 1 -slack_max $eco_setup_margin]]
set budget_cells 0
foreach end $budget_ends {
    foreach pin [[$end path] pins] {
        set inst [$pin instance]
        if {$inst eq "NULL" || $inst eq ""} continue
        set name [get_full_name $inst]
        if {[dict exists $odb_names $name] && ![dict exists $free [dict get $odb_names $name]]} {
            dict set free [dict get $odb_names $name] 1
            incr budget_cells
        }
    }
}
puts "setup repair: [llength $budget_ends] query and result paths under the margin, $budget_cells cells on them"

set kept {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $free $name] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend kept $inst
    }
}
puts "setup repair free to change [dict size $free] cells"
repair_timing -setup -setup_margin $eco_setup_margin
foreach inst $kept {
    $inst setDoNotTouch 0
}
unset_dont_use $placement_dont_use

# Only new and moved cells may move: every other cell is locked around the
# legalisation, so that no routed cell shifts under its wires.
set locked {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && ![dict exists $moved $name] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# New, moved and resized cells, whose nets lose their wires and are routed again
set changed {added 0 moved 0 resized 0}
set rerouted $fetch_nets
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    if {![dict exists $before $name]} {
        dict incr changed added
    } else {
        lassign [dict get $before $name] master x y
        lassign [$inst getLocation] now_x now_y
        if {$master ne [[$inst getMaster] getName]} {
            dict incr changed resized
        } elseif {$x != $now_x || $y != $now_y} {
            dict incr changed moved
        } else {
            continue
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set rerouted [$net getName] 1
        }
    }
}
set removed 0
dict for {name entry} $before {
    if {[string match FILLER* [lindex $entry 0]]} continue
    if {[[block] findInst $name] eq "NULL"} {
        incr removed
    }
}
# Repair may have removed some of the port buffers' first nets.
dict for {name unused} $rerouted {
    set net [[block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
# The router writes its congestion report only when an edge is over, so the
# file is emptied first and an empty one means none.
set congestion $build/reports/14_fetch_south.congestion.rpt
close [open $congestion w]
global_route -end_incremental -congestion_report_file $congestion
lassign [report_congestion_regions $congestion 14_fetch_south] overflow short
puts "eco fetch: $overflow tracks over the adjusted capacity at global route, $short edges over the real tracks"
set summary [format "cells added %d, moved %d, resized %d, removed %d; nets routed again %d" \
    [dict get $changed added] [dict get $changed moved] [dict get $changed resized] $removed [dict size $rerouted]]
puts "eco fetch: $summary"

detailed_route -output_drc $build/reports/14_fetch_south.drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_routing_layer
check_antennas -report_file $build/reports/14_fetch_south.antenna.txt
global_connect

# Saved before extraction, which drops the router's patches from the database.
save_stage 14_fetch_south
set file [open $build/reports/14_fetch_south.changes.txt w]
puts $file $summary
close $file

extract_parasitics -for_timing -ext_model_file $kit/rcx_patterns.rules
report_corners 14_fetch_south
report_groups 14_fetch_south
