# Placed lane and layout settings against the floorplan and scan targets; fails on a mis-set value (runs/floorplan_check.rst)
source flow/common.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "9_detail_place"}]
open_stage $stage

# targets: the plan's floorplan and scan, and the locked routing limits
set limits [read [open signoff/idx_lane.limits.toml]]
regexp {top_layer\s*=\s*"(\w+)"} $limits -> limit_top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> limit_supply_layer
set target_utilization 54.0
set utilization_tolerance 3.0
set growth_after_placement 0.16
set target_chains 8
set target_orientation R0
set target_sides {
    left   {entry_*}
    bottom {reinj_* node_write_done clk rst_n scan_en scan_in* scan_out*}
    top    {leaf_* park_* restart}
}

set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "FAIL $text"
}
proc pass {text} {
    puts "ok   $text"
}

# utilization: cells grow by the tree, hold buffers and repair before routing
set core [[block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set placed [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set routed [expr {100.0 * ($cell_area * (1 + $growth_after_placement) + $macro_area) / $core_area}]
set text [format "utilization %.1f%% placed, %.1f%% expected routed (target %.0f%%)" $placed $routed $target_utilization]
if {abs($routed - $target_utilization) > $utilization_tolerance} { fault $text } else { pass $text }
if {$routed_utilization != $target_utilization} {
    fault "settings: routed_utilization $routed_utilization, target $target_utilization"
}

# macros: count, orientation, fixed, side by side against the east edge
set srams [sram_instances]
if {[llength $srams] != $sram_count} {
    fault "[llength $srams] SRAMs placed, settings say $sram_count"
}
if {$sram_orientation ne $target_orientation} {
    fault "settings: SRAM orientation $sram_orientation, target $target_orientation"
}
set before [llength $faults]
set previous ""
foreach inst $srams {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ne $target_orientation} {
        fault "$name is [$inst getOrient], not $target_orientation"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fault "$name is not fixed"
    }
    if {$previous ne ""} {
        set gap [microns [expr {[$box xMin] - [$previous xMax]}]]
        if {[$box yMin] != [$previous yMin] || $gap < 2.0 || $gap > 10.0} {
            fault [format "%s is not beside its western neighbour (gap %.2f um)" $name $gap]
        }
    }
    set previous $box
}
if {$previous ne "" && [microns [expr {[$core xMax] - [$previous xMax]}]] > $sram_halo_x} {
    fault "the eastmost SRAM is not against the east edge"
}
if {[llength $faults] == $before} {
    pass "[llength $srams] SRAMs in a row, $target_orientation, pin edges west"
}

# keep-outs: no cell within the halo of an SRAM
set intruders {}
foreach inst $srams {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - [dbu $sram_halo_x]}]
    set x1 [expr {[$box xMax] + [dbu $sram_halo_x]}]
    set y0 [expr {[$box yMin] - [dbu $sram_halo_y]}]
    set y1 [expr {[$box yMax] + [dbu $sram_halo_y]}]
    foreach cell [[block] getInsts] {
        if {[[$cell getMaster] isBlock]} continue
        set cell_box [$cell getBBox]
        if {[$cell_box xMin] < $x1 && $x0 < [$cell_box xMax] && [$cell_box yMin] < $y1 && $y0 < [$cell_box yMax]} {
            lappend intruders [$cell getName]
        }
    }
}
if {$sram_halo_x < 1.0 || $sram_halo_y < 1.0} {
    fault "settings: SRAM halo $sram_halo_x x $sram_halo_y um is under 1 um"
}
if {[llength $intruders]} {
    fault "[llength $intruders] cells inside SRAM keep-outs, such as [lrange $intruders 0 2]"
} else {
    pass "SRAM keep-outs empty"
}

# pin sides, and the clock at mid-edge
proc side_of {bterm} {
    set die [[block] getDieArea]
    set box [$bterm getBBox]
    set distances [list \
        left [expr {[$box xMin] - [$die xMin]}] right [expr {[$die xMax] - [$box xMax]}] \
        bottom [expr {[$box yMin] - [$die yMin]}] top [expr {[$die yMax] - [$box yMax]}]]
    return [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
}
set wrong {}
set counted 0
foreach bterm [[block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side [side_of $bterm]
    set expected ""
    foreach {target_side patterns} $target_sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set expected $target_side }
        }
    }
    if {$side ne $expected} {
        lappend wrong "$name on $side, planned $expected"
    }
    incr counted
}
foreach {side patterns} $pin_sides {
    foreach pattern $patterns {
        set planned ""
        foreach {target_side target_patterns} $target_sides {
            foreach target $target_patterns {
                if {[string match $target [string trimright $pattern *]]} { set planned $target_side }
            }
        }
        if {$planned ne $side} {
            lappend wrong "settings: $pattern on $side, planned $planned"
        }
    }
}
set die [[block] getDieArea]
set clock_box [[[block] findBTerm $clock_port] getBBox]
set offset [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / [$die dx]}]
if {$offset > 0.05} {
    lappend wrong [format "%s is %.0f%% of the edge off its middle" $clock_port [expr {100 * $offset}]]
}
if {[llength $wrong]} {
    foreach line $wrong { fault "pins: $line" }
} else {
    pass "$counted signal pins on their planned sides, $clock_port mid-edge"
}

# scan: every flop a scan flop on the scan clock, in balanced chains that the
# netlist really connects from scan_in[k] to scan_out[k]
if {$scan_chains != $target_chains} {
    fault "settings: $scan_chains scan chains, target $target_chains"
}
set clocked {}
foreach pin [all_registers -clock $scan_clock -clock_pins] {
    dict set clocked [get_full_name [$pin instance]] 1
}
set scan_flops {}
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
        fault "[$inst getName] is a plain flop ($master)"
    }
    if {[string match SDFH* $master]} {
        dict set scan_flops [$inst getName] 0
        if {![dict exists $clocked [string map {\\ {}} [$inst getName]]]} {
            fault "[$inst getName] is not on $scan_clock"
        }
    }
}
# Repair may put buffers and inverters into a chain, so the trace passes them.
proc chain_sinks {net} {
    set flops {}
    set ports [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend flops $inst
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lassign [chain_sinks [$output getNet]] more_flops more_ports
                    lappend flops {*}$more_flops
                    lappend ports {*}$more_ports
                }
            }
        }
    }
    return [list $flops $ports]
}
set lengths {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set port [[block] findBTerm "$scan_input\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fault "chain $chain has no input"
        continue
    }
    set net [$port getNet]
    set length 0
    while {1} {
        lassign [chain_sinks $net] flops ports
        if {![llength $flops]} break
        if {[llength $flops] > 1} {
            fault "chain $chain forks at [[lindex $flops 0] getName]"
            break
        }
        set next [lindex $flops 0]
        set name [$next getName]
        if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
            fault "chain $chain runs into $name twice or through a flop that is not a scan flop"
            break
        }
        dict set scan_flops $name 1
        incr length
        set net [[$next findITerm QN] getNet]
    }
    if {"$scan_output\[$chain\]" ni $ports} {
        fault "chain $chain does not end on $scan_output\[$chain\]"
    }
    lappend lengths $length
}
set loose [llength [lsearch -all [dict values $scan_flops] 0]]
if {$loose} {
    fault "$loose scan flops are in no chain"
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest - $shortest > 1} {
    fault "chains are unbalanced: $shortest to $longest flops"
} else {
    pass "[llength $lengths] chains of $shortest to $longest flops on $scan_clock, [dict size $scan_flops] scan flops"
}

# thresholds: SLVT at most a quarter of the cells
set counts {R 0 L 0 SL 0}
foreach inst [[block] getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt] &&
        ![string match TAPCELL* [[$inst getMaster] getName]]} {
        dict incr counts $vt
    }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set share [expr {100.0 * [dict get $counts SL] / $cells}]
set text [format "SLVT %.1f%% of %d cells" $share $cells]
if {$share > 25.0} { fault $text } else { pass $text }

# routing layers: signals and supply pins up to the limits' top layers
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $limit_top_layer] getRoutingLevel]
if {$top_routing_layer ne $limit_top_layer || [lindex [split $signal_layers -] end] ne $limit_top_layer} {
    fault "settings: signals up to $top_routing_layer ($signal_layers), limit $limit_top_layer"
}
if {$supply_pin_layer ne $limit_supply_layer} {
    fault "settings: supply pins on $supply_pin_layer, limit $limit_supply_layer"
}
foreach bterm [[block] getBTerms] {
    set kind [[$bterm getNet] getSigType]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$kind in {POWER GROUND}} {
                if {$layer ne $limit_supply_layer} {
                    fault "supply pin [$bterm getName] on $layer"
                }
            } elseif {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                fault "pin [$bterm getName] on $layer, above $limit_top_layer"
            }
        }
    }
}
foreach net [[block] getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                fault "supply wire of [$net getName] on [$layer getName]"
            }
        }
    }
}
pass "signals to $limit_top_layer, supply pins on $limit_supply_layer"

if {[llength $faults]} {
    puts "floorplan check: [llength $faults] faults"
    exit 1
}
puts "floorplan check: passed"
