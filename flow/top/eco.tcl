# Routed ECO: hold repair with one corner loaded, then the changed nets routed again
source flow/top/corners.tcl
set corner $::env(ECO_CORNER)
set from_stage $::env(ECO_FROM)
set to_stage $::env(ECO_TO)

# With both corners in one session, clk_reg (generated from clk) can take the
# other corner's latency, which hides hold misses between the two clocks. Each
# corner is checked, and repaired where it falls short, in a session of its own.
set repair_corners [list $corner]
read_top_corners $repair_corners
read_db $build/$from_stage.odb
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
report_corners $to_stage.before

# Sign-off times the top's SRAMs with their typical views at every corner, and
# at FF it found their data pins up to 5 ps shorter of hold than this session.
# A larger hold uncertainty on their clock pins pads those ends alone.
if {[info exists eco_macro_hold_uncertainty]} {
    set macro_clock_pins {}
    foreach inst [[block] getInsts] {
        if {[lsearch -exact [list $park_master $reorder_master] [[$inst getMaster] getName]] >= 0} {
            lappend macro_clock_pins [get_pins [$inst getName]/clk]
        }
    }
    set_clock_uncertainty -hold $eco_macro_hold_uncertainty $macro_clock_pins
}

# Sign-off extracts afresh and picks its own reference register for the port
# budgets, so its port hold slacks come out short of this session's. The
# registers behind the input pins take that correlation margin on top of the
# SDC's hold uncertainty (port_hold_margin in the settings).
if {[info exists port_hold_margin] && $port_hold_margin > 0} {
    set port_clock_pins {}
    foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only] {
        set inst [$pin instance]
        if {[get_property $inst is_macro]} continue
        foreach clock_pin [get_pins -of_objects $inst -filter "direction == input"] {
            if {[sta::is_clock $clock_pin]} {
                dict set port_clock_pins [get_full_name $clock_pin] $clock_pin
            }
        }
    }
    if {![dict size $port_clock_pins]} {
        error "no register behind the input pins"
    }
    set_clock_uncertainty -hold [expr {$sdc_hold_uncertainty + $port_hold_margin}] [dict values $port_clock_pins]
    puts "eco $corner: $port_hold_margin ps of port hold margin on [dict size $port_clock_pins] input registers"
}

proc worst_hold {} {
    sta::with_output_to_variable text {report_worst_slack -min -digits 3}
    if {![regexp {worst slack min (-?[0-9.]+)} $text -> worst]} {
        error "no worst hold slack in '$text'"
    }
    return $worst
}

# repair, only where this corner misses hold
set worst [worst_hold]
if {$worst >= 0} {
    puts "eco $corner: worst hold $worst ps, no miss, database unchanged"
    save_stage $to_stage
    extract_parasitics -for_timing -ext_model_file $kit/rcx_patterns.rules
    report_corners $to_stage
    report_groups $to_stage
    exit
}

# Only the new buffers may move: every placed cell is locked around the
# legalisation, so that no routed cell shifts under its wires.
set before {}
foreach inst [[block] getInsts] {
    dict set before [$inst getName] 1
}
global_route -start_incremental
set locked {}
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# A revision can bar the weakest delay cells from its hold repair.
if {[info exists eco_hold_dont_use]} {
    set_dont_use $eco_hold_dont_use
}
repair_timing -hold -hold_margin $eco_hold_margin

# Where the revision's settings ask for it, the new cells are sized for slew
# and capacitance with every other cell held: in the ECO revision a hold buffer
# on a fetch response net from the south edge broke both limits at SS.
if {[info exists eco_size_new_cells] && $eco_size_new_cells} {
    set held {}
    foreach inst [[block] getInsts] {
        if {[dict exists $before [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    estimate_parasitics -placement
    repair_design -slew_margin $slew_margin
    foreach inst $held {
        $inst setDoNotTouch 0
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# The nets of each new cell lose their wires and are routed again.
set added 0
set rerouted {}
foreach inst [[block] getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    incr added
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set rerouted [$net getName] $net
    }
}
dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
puts "eco $corner: worst hold $worst ps, $added cells added, [dict size $rerouted] nets routed again"

detailed_route -output_drc $build/reports/$to_stage.drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_routing_layer
check_antennas -report_file $build/reports/$to_stage.antenna.txt

# Saved before extraction, which drops the router's patches from the database.
save_stage $to_stage

# Hold is judged again on the routed database that was saved, with the margins.
extract_parasitics -for_timing -ext_model_file $kit/rcx_patterns.rules
set routed [worst_hold]
puts "eco $corner: routed worst hold $routed ps"
report_corners $to_stage
report_groups $to_stage
