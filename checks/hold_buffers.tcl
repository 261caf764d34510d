# Hold buffers of one routed database, counted by what they pad
#   env: HOLD_DB, HOLD_LANE_VIEWS (top only), PLATFORM_DIR

set kit $::env(PLATFORM_DIR)
set database $::env(HOLD_DB)
set lane_views [expr {[info exists ::env(HOLD_LANE_VIEWS)] ? $::env(HOLD_LANE_VIEWS) : "build/idx_lane/views"}]

proc fail {message} {
    puts "hold buffers: FAIL ($message)"
    exit 1
}

if {![file readable $database]} {
    fail "$database is missing"
}

# views at FF, where hold is tightest
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    foreach file [list AO_${vt}VT_FF_nldm_211120.lib.gz INVBUF_${vt}VT_FF_nldm_220122.lib.gz \
                      OA_${vt}VT_FF_nldm_211120.lib.gz SIMPLE_${vt}VT_FF_nldm_211120.lib.gz \
                      SEQ_${vt}VT_FF_nldm_220123.lib] {
        read_liberty $kit/lib/NLDM/asap7sc7p5t_$file
    }
}
foreach master {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
    read_lef $kit/lef/$master.lef
    read_liberty $kit/lib/NLDM/$master.lib
}
if {[file readable $lane_views/idx_lane.lef]} {
    read_lef $lane_views/idx_lane.lef
    read_liberty $lane_views/idx_lane_FF.lib
}
read_db $database
set block [ord::get_db_block]
set design [$block getName]
if {$design ni {idx_lane bikaner_idx}} {
    fail "unknown design $design"
}

source $kit/setRC.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]

# Hold repair names every buffer it inserts hold<N>, whatever the master (HB
# delay cells mostly, some BUF). Other repairs also place HB cells, under their
# own names, so the master alone does not tell.
proc hold_buffer {inst} {
    string match hold* [$inst getName]
}

# Input pins at the end of a buffer's chain of hold buffers, as {kind pin}
proc chain_ends {inst} {
    set ends {}
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[hold_buffer $load]} {
            lappend ends {*}[chain_ends $load]
        } elseif {[$master getName] eq "idx_lane"} {
            lappend ends [list lane $iterm]
        } elseif {[$master isBlock]} {
            lappend ends [list sram $iterm]
        } elseif {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend ends [list scan $iterm]
        } else {
            lappend ends [list logic $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend ends [list port $bterm]
    }
    return $ends
}

# Class of a buffer whose chain reaches registers, from the worst hold path
# through its input
proc path_class {inst} {
    set pin [get_pins [string map {\\ {}} [$inst getName]]/A]
    set paths [find_timing_paths -through $pin -path_delay min -group_path_count 1]
    if {![llength $paths]} {
        return ""
    }
    set path [lindex $paths 0]
    set end [$path endpoint]
    set end_cell [$end instance]
    if {$end_cell ne ""} {
        set master [get_property $end_cell ref_name]
        if {$master eq "idx_lane"} {
            return lane
        }
        if {[get_property $end_cell is_macro]} {
            return sram
        }
        if {[string match SDFH* $master] && [get_property $end lib_pin_name] eq "SI"} {
            return scan
        }
    }
    set launch [$path startpoint_clock]
    set capture [$path endpoint_clock]
    if {$launch eq "NULL" || $capture eq "NULL"} {
        return functional
    }
    set clocks [lsort [list [get_name $launch] [get_name $capture]]]
    if {$clocks eq {clk clk_reg}} {
        return crossing
    }
    return functional
}

set classes {scan sram lane crossing functional}
set count [dict create]
foreach class $classes {
    dict set count $class 0
}
set total 0
set unknown {}
foreach inst [$block getInsts] {
    if {![hold_buffer $inst]} continue
    incr total
    set kinds [lsort -unique [lmap end [chain_ends $inst] {lindex $end 0}]]
    if {[llength $kinds] == 1 && [lindex $kinds 0] in {scan sram lane}} {
        set class [lindex $kinds 0]
    } else {
        set class [path_class $inst]
    }
    if {$class eq ""} {
        lappend unknown [$inst getName]
        continue
    }
    dict incr count $class
}

puts "hold buffers of $design in [file tail $database]"
foreach class $classes {
    puts [format "  %-11s %6d" $class [dict get $count $class]]
}
puts [format "  %-11s %6d" total $total]
if {$total == 0} {
    fail "no hold buffer (instance hold*) in $database"
}
if {[llength $unknown]} {
    fail "[llength $unknown] of $total not classified, such as [lrange $unknown 0 4]"
}
puts "hold buffers: PASS ($design, $total)"
