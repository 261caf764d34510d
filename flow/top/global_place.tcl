# Timing-driven global placement, held to the constraints, macros and supplies
source flow/top/open.tcl
open_stage 7_regions

set_dont_use $placement_dont_use
set_routing_layers -signal $signal_layers
global_placement -timing_driven -density $placement_density
global_connect

set faults {}

# every endpoint timed
estimate_parasitics -placement
sta::with_output_to_variable report {check_setup -verbose -unconstrained_endpoints}
foreach line [split $report \n] {
    if {[string trim $line] ne ""} {
        lappend faults "constraints: [string trim $line]"
    }
}

# macros fixed, inside the core, on the grid, apart and as planned
set core [[block] getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set planned {}
dict for {name place} $lane_placement {
    dict set planned $name [lindex $place 2]
}
set macros [concat [instances_of $lane_master] [instances_of $park_master] [instances_of $reorder_master]]
set boxes {}
foreach inst $macros {
    set name [string map {\\ {}} [$inst getName]]
    set box [$inst getBBox]
    set orientation [expr {[dict exists $planned $name] ? [dict get $planned $name] : $sram_orientation}]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is not fixed"
    }
    if {[$inst getOrient] ne $orientation} {
        lappend faults "macro $name is [$inst getOrient], not $orientation"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend faults "macros $name and $other overlap"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $macros] != [dict size $lane_placement] + 3} {
    lappend faults "[llength $macros] macros found, planned [expr {[dict size $lane_placement] + 3}]"
}

# every supply pin on a supply net of its kind
foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        }
    }
}

# every macro's supply pins reached by vias of the grid, on each net
foreach inst $macros {
    set box [$inst getBBox]
    set pin_layers {}
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                dict set pin_layers [[$geometry getTechLayer] getName] 1
            }
        }
    }
    foreach net {VDD VSS} {
        set vias 0
        foreach swire [[[block] findNet $net] getSWires] {
            foreach via_box [$swire getWires] {
                if {![$via_box isVia]} continue
                if {[$via_box xMin] >= [$box xMax] || [$via_box xMax] <= [$box xMin] ||
                    [$via_box yMin] >= [$box yMax] || [$via_box yMax] <= [$box yMin]} continue
                set via [$via_box getTechVia]
                if {$via eq "NULL"} { set via [$via_box getBlockVia] }
                if {[dict exists $pin_layers [[$via getBottomLayer] getName]]} { incr vias }
            }
        }
        if {!$vias} {
            lappend faults "macro [$inst getName] has no via onto its $net pins"
        }
    }
}

# each grid whole
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend faults "grid $net: $message"
    }
}

save_stage 8_global_place
write_verilog -remove_cells {TAPCELL*} $build/8_global_place.v

if {[llength $faults]} {
    puts "global placement faults:"
    foreach fault $faults { puts "  $fault" }
    exit 1
}
