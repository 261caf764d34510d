# Targets of the specification that sign-off does not measure, on one database
#   env: TARGETS_DB, TARGETS_ITEMS (layout, crossing or budgets), TARGETS_CORNER
#        (crossing and budgets: SS or FF), TARGETS_SPEF (crossing only, optional),
#        TARGETS_SDC (budgets, and crossing in place of the functional SDC),
#        TARGETS_BUDGETS (budgets only), PLATFORM_DIR
# layout, lane: routed utilization, SLVT share
# layout, top: outline ratio, channels between lanes, SLVT share
# crossing, top: hold and setup between clk_reg and clk after the tree, with hold buffers
# budgets, top: the external delay that an SDC gives each port of a group, against
#        the group's budget (the ECO revision's query and result ports)

set kit $::env(PLATFORM_DIR)
set database $::env(TARGETS_DB)
set items $::env(TARGETS_ITEMS)
set stage [file rootname [file tail $database]]
set failed 0

# limits and the tolerance on each
set utilization_target 54.0
# The lane outline is frozen from the first routed lane, and later repair
# moves the routed figure by about a point, so 2 points either way are taken.
set utilization_tolerance 2.0
set slvt_limit 25.0
set aspect_target 1.6
set aspect_tolerance 0.005
set channel_limit 10.0
set lane_views build/idx_lane/views

proc result {item text pass} {
    global failed stage
    puts "$item: $text ($stage): [expr {$pass ? "PASS" : "FAIL"}]"
    if {!$pass} {
        set failed 1
    }
}

proc fail {item message} {
    global stage
    puts "$item: FAIL ($message, $stage)"
    exit 1
}

if {![file readable $database]} {
    fail $items "$database is missing"
}

# kit, SRAM and lane views
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
    read_lef $kit/lef/$master.lef
}
if {$items in {crossing budgets}} {
    set corner $::env(TARGETS_CORNER)
    if {$corner ni {SS FF}} {
        fail $items "unknown corner $corner"
    }
    foreach vt {R L SL} {
        foreach file [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                          OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
                          SEQ_${vt}VT_${corner}_nldm_220123.lib] {
            read_liberty $kit/lib/NLDM/asap7sc7p5t_$file
        }
    }
    foreach master {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
        read_liberty $kit/lib/NLDM/$master.lib
    }
    if {![file readable $lane_views/idx_lane_$corner.lib]} {
        fail $items "no lane timing view $lane_views/idx_lane_$corner.lib"
    }
    read_liberty $lane_views/idx_lane_$corner.lib
}
if {[file readable $lane_views/idx_lane.lef]} {
    read_lef $lane_views/idx_lane.lef
}
read_db $database

set block [ord::get_db_block]
set design [$block getName]
proc microns {dbu} {
    global block
    expr {double($dbu) / [$block getDbUnitsPerMicron]}
}

# standard cells without fill, and of them SLVT
proc slvt_share {} {
    global block
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match FILLER* [$master getName]]} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    if {$cells == 0} {
        fail slvt "no standard cells"
    }
    list $cells $slvt [expr {100.0 * $slvt / $cells}]
}

if {$items eq "layout"} {
    lassign [slvt_share] cells slvt share
    result "$design slvt" [format "%d of %d cells, %.1f%%, limit %.0f%%" $slvt $cells $share $slvt_limit] \
        [expr {$share <= $slvt_limit}]

    if {$design eq "idx_lane"} {
        # cells with the tree, repair and taps, and the SRAMs, over the core
        set core [$block getCoreArea]
        set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
        set used 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[string match FILLER* [$master getName]]} continue
            set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
        set utilization [expr {100.0 * $used / $core_area}]
        result "idx_lane utilization" [format "%.1f%% (%.0f of %.0f um2), target %.0f%% +- %.0f" \
            $utilization $used $core_area $utilization_target $utilization_tolerance] \
            [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}]
    } elseif {$design eq "bikaner_idx"} {
        set die [$block getDieArea]
        set width [microns [$die dx]]
        set height [microns [$die dy]]
        set ratio [expr {$width / $height}]
        result "bikaner_idx outline" [format "%.3f x %.3f um, ratio %.4f, target %.1f +- %.3f" \
            $width $height $ratio $aspect_target $aspect_tolerance] \
            [expr {abs($ratio - $aspect_target) <= $aspect_tolerance}]

        # Lanes side by side share a horizontal span, lanes one above the
        # other a vertical one; the channel is the gap between their outlines.
        set lanes {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq "idx_lane"} {
                set box [$inst getBBox]
                lappend lanes [list [$inst getName] [microns [$box xMin]] [microns [$box yMin]] \
                    [microns [$box xMax]] [microns [$box yMax]]]
            }
        }
        if {[llength $lanes] != 4} {
            fail "bikaner_idx channels" "[llength $lanes] lanes placed, 4 expected"
        }
        set lanes [lsort -index 0 $lanes]
        set channels 0
        foreach first $lanes {
            foreach second $lanes {
                lassign $first name_a ax0 ay0 ax1 ay1
                lassign $second name_b bx0 by0 bx1 by1
                if {$name_a >= $name_b} continue
                if {min($ay1, $by1) > max($ay0, $by0) && $bx0 >= $ax1} {
                    set gap [expr {$bx0 - $ax1}]
                    set between "$name_a east to $name_b"
                } elseif {min($ay1, $by1) > max($ay0, $by0) && $ax0 >= $bx1} {
                    set gap [expr {$ax0 - $bx1}]
                    set between "$name_b east to $name_a"
                } elseif {min($ax1, $bx1) > max($ax0, $bx0) && $by0 >= $ay1} {
                    set gap [expr {$by0 - $ay1}]
                    set between "$name_a north to $name_b"
                } elseif {min($ax1, $bx1) > max($ax0, $bx0) && $ay0 >= $by1} {
                    set gap [expr {$ay0 - $by1}]
                    set between "$name_b north to $name_a"
                } elseif {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)} {
                    result "bikaner_idx channel" "$name_a overlaps $name_b" 0
                    continue
                } else {
                    continue
                }
                incr channels
                result "bikaner_idx channel" [format "%s: %.2f um, limit %.0f um" $between $gap $channel_limit] \
                    [expr {$gap > 0 && $gap <= $channel_limit}]
            }
        }
        if {$channels != 4} {
            result "bikaner_idx channels" "$channels channels between the lanes, 4 expected in a 2 x 2 cluster" 0
        }
    } else {
        fail $items "unknown design $design"
    }
}

if {$items eq "crossing"} {
    if {$design ne "bikaner_idx"} {
        fail "crossing" "the crossing is at the top, not in $design"
    }
    set tree 0
    foreach inst [$block getInsts] {
        if {[string match clkbuf* [$inst getName]]} {
            incr tree
        }
    }
    if {$tree == 0} {
        fail "crossing $corner" "no clock tree yet"
    }

    # parasitics: given, extracted from the routed wires, or estimated from
    # the global route or the placement
    set routed 0
    set guided 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
        if {[llength [$net getGuides]]} {
            set guided 1
        }
    }
    set spef [expr {[info exists ::env(TARGETS_SPEF)] ? $::env(TARGETS_SPEF) : ""}]
    if {$spef ne ""} {
        if {![file readable $spef]} {
            fail "crossing $corner" "$spef is missing"
        }
        read_spef $spef
        set wires "parasitics from [file tail $spef]"
    } elseif {$routed} {
        extract_parasitics -for_timing -ext_model_file $kit/rcx_patterns.rules
        set wires "extracted parasitics"
    } elseif {$guided} {
        source $kit/setRC.tcl
        estimate_parasitics -global_routing
        set wires "wires estimated from the global route"
    } else {
        source $kit/setRC.tcl
        estimate_parasitics -placement
        set wires "wires estimated from placement"
    }
    set sdc [expr {[info exists ::env(TARGETS_SDC)] ? $::env(TARGETS_SDC) : "constraints/bikaner_idx.func.sdc"}]
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]

    foreach {from to} {clk_reg clk clk clk_reg} {
        set ends [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to] \
            -group_path_count 100000 -endpoint_path_count 1]
        if {![llength $ends]} {
            result "crossing $from to $to $corner" "no hold path found" 0
            continue
        }
        set worst 1e30
        set buffers {}
        foreach end $ends {
            set slack [$end slack]
            if {$slack < $worst} {
                set worst $slack
            }
            foreach pin [[$end path] pins] {
                set inst [$pin instance]
                set name [get_full_name $inst]
                if {[string match hold* $name]} {
                    dict set buffers $name 1
                }
            }
        }
        set worst_ps [expr {$worst * 1e12}]

        # setup on the same crossing, for the skew that the pins may have
        set late [find_timing_paths -path_delay max -from [get_clocks $from] -to [get_clocks $to] \
            -group_path_count 1 -endpoint_path_count 1]
        if {![llength $late]} {
            result "crossing $from to $to $corner" "no setup path found" 0
            continue
        }
        set setup 1e30
        foreach end $late {
            set setup [expr {min($setup, [$end slack])}]
        }
        set setup_ps [expr {$setup * 1e12}]
        result "crossing $from to $to $corner" [format "%d endpoints, worst hold %.1f ps, worst setup %.1f ps, %d hold buffers on them, %s" \
            [llength $ends] $worst_ps $setup_ps [dict size $buffers] $wires] [expr {$worst_ps >= 0 && $setup_ps >= 0}]
    }
}

# Each port's external delay is read from its worst path on clk, so a port
# whose delay cannot be read fails.
if {$items eq "budgets"} {
    set sdc $::env(TARGETS_SDC)
    if {![file readable $sdc]} {
        fail budgets "$sdc is missing"
    }
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    foreach {pattern budget} $::env(TARGETS_BUDGETS) {
        set least 1e30
        set ports 0
        foreach port [get_ports $pattern] {
            set name [get_full_name $port]
            if {[get_property $port direction] eq "input"} {
                sta::with_output_to_variable text {report_checks -from $port -to [get_clocks clk] -path_delay max -digits 1}
                set found [regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]\s+input external delay} $text -> delay]
            } else {
                sta::with_output_to_variable text {report_checks -from [get_clocks clk] -to $port -path_delay max -digits 1}
                set found [regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+output external delay} $text -> delay]
            }
            if {!$found} {
                fail "budget $pattern" "no external delay read for $name"
            }
            set delay [expr {abs($delay)}]
            if {$delay < $least} {
                set least $delay
            }
            incr ports
        }
        if {$ports == 0} {
            fail "budget $pattern" "no port matches"
        }
        result "budget $pattern $corner" [format "%d ports, least external delay %.1f ps, at least %s ps, %s" \
            $ports $least $budget [file tail $sdc]] [expr {$least >= $budget}]
    }
}

if {$items ni {layout crossing budgets}} {
    fail $items "unknown items"
}
exit $failed
