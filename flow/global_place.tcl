# Timing-driven global placement, held to the constraints, macros and supplies
source flow/common.tcl
open_stage 6_scan_swap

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

# macros fixed, inside the core, on the grid, apart and in their orientation
set core [[block] getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach inst [sram_instances] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is not fixed"
    }
    if {[$inst getOrient] ne $sram_orientation} {
        lappend faults "macro $name is [$inst getOrient], not $sram_orientation"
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

# every supply pin on a supply net of its kind, and each grid whole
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
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend faults "grid $net: $message"
    }
}

save_stage 7_global_place
write_verilog -remove_cells {TAPCELL*} $build/7_global_place.v

if {[llength $faults]} {
    puts "global placement faults:"
    foreach fault $faults { puts "  $fault" }
    exit 1
}
