# Cells of one database by where they came from, and the top's own logic by unit
#   env: BREAKDOWN_DB, and BREAKDOWN_UNITS=1 for the count by unit

set database $::env(BREAKDOWN_DB)
if {![file readable $database]} {
    puts "cell breakdown: FAIL ($database is missing)"
    exit 1
}
read_db $database

# Class of an instance from the name that each step gives its cells. Synthesis
# keeps the RTL's names, so whatever no later step named is logic.
proc cell_class {name master} {
    if {[string match TAPCELL* $master]} { return taps }
    if {[string match FILLER* $master] || [string match DECAP* $master]} { return fill }
    if {[string match hold* $name]} { return hold }
    if {[string match clkbuf* $name] || [string match clkload* $name] || [string match clk_root* $name]} { return clock }
    foreach prefix {rebuffer split remap load_slew max_cap max_length wire fanout gate_clone input output} {
        if {[string match $prefix* $name]} { return repair }
    }
    return logic
}

set counts [dict create]
set owner [dict create]
set units [dict create]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    set class [cell_class $name $master]
    dict incr counts $class
    if {$class ne "fill"} {
        incr total
    }
    if {$class eq "logic" && [string first . $name] > 0} {
        dict set owner $inst [lindex [split $name .] 0]
    }
}

# Synthesis names only the registers, so a gate goes to the unit of the first
# register found behind it, walking back from the registers' inputs.
if {[info exists ::env(BREAKDOWN_UNITS)] && $::env(BREAKDOWN_UNITS)} {
    set queue [dict keys $owner]
    while {[llength $queue]} {
        set next {}
        foreach inst $queue {
            set unit [dict get $owner $inst]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} continue
                    set gate [$driver getInst]
                    if {[dict exists $owner $gate] || [[$gate getMaster] isBlock]} continue
                    set gate_name [string map {\\ {}} [$gate getName]]
                    if {[cell_class $gate_name [[$gate getMaster] getName]] ne "logic"} continue
                    dict set owner $gate $unit
                    lappend next $gate
                }
            }
        }
        set queue $next
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set name [string map {\\ {}} [$inst getName]]
        if {[cell_class $name [[$inst getMaster] getName]] ne "logic"} continue
        dict incr units [expr {[dict exists $owner $inst] ? [dict get $owner $inst] : "(ports and lanes)"}]
    }
}
if {$total == 0} {
    puts "cell breakdown: FAIL (no cells in $database)"
    exit 1
}

puts [format "cells of %s: %d placed, fill not counted" [file tail $database] $total]
foreach class {logic hold clock repair taps fill} {
    set count [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
    puts [format "  %-8s %7d" $class $count]
}
if {[info exists ::env(BREAKDOWN_UNITS)] && $::env(BREAKDOWN_UNITS)} {
    puts "logic by unit:"
    foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
        puts [format "  %-14s %7d" $unit $count]
    }
}
