# Set-up shared by the layout stages

set build $::env(FLOW_BUILD)
set kit $::env(PLATFORM_DIR)
source flow/$::env(FLOW_DESIGN)/settings.tcl
if {[info exists ::env(FLOW_SETTINGS_OVERRIDE)]} {
    source $::env(FLOW_SETTINGS_OVERRIDE)
}
set_thread_count $::env(FLOW_THREADS)

# kit views at the slow corner; the SRAMs have a typical view only
proc read_kit {} {
    global kit
    read_lef $kit/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $kit/lef/fakeram_256x128.lef
    foreach vt {R L SL} {
        foreach file [list AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
                          OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
                          SEQ_${vt}VT_SS_nldm_220123.lib] {
            read_liberty $kit/lib/NLDM/asap7sc7p5t_$file
        }
    }
    read_liberty $kit/lib/NLDM/fakeram_256x128.lib
}

# Constraints are read with queries that fail when they match nothing, so a
# stale or misspelt name stops the stage instead of dropping a constraint.
proc read_constraints {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::strict_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::strict_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "constraint query 'QUERY $args' matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::strict_$query ::$query
    }
    if {$failed} {
        error "$file: $message"
    }
}

# From the clock tree on, the constraints are read with clock_tree_built set, so
# that port delays count from the mean clock arrival at the registers.
proc open_stage {stage {tree_built 0}} {
    global build kit mode_sdc
    read_kit
    read_db $build/$stage.odb
    set ::clock_tree_built $tree_built
    read_constraints $mode_sdc
    source $kit/setRC.tcl
}

proc save_stage {stage} {
    global build
    write_db $build/$stage.odb
    write_def $build/$stage.def
}

proc block {} {
    return [ord::get_db_block]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

# SRAM instances in name order, the first being the westmost
proc sram_instances {} {
    global sram_master
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $sram_master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}
