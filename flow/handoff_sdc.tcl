# Stand-alone SDC of a routed level at one corner (HANDOFF_STEP write), and its
# port slacks under the project's SDC or under a written one (HANDOFF_STEP time)
#   env: HANDOFF_DB, HANDOFF_CORNER, HANDOFF_MODE, HANDOFF_SDC, HANDOFF_SPEF,
#        HANDOFF_EXTRACT, HANDOFF_SLACKS, HANDOFF_GROUPS, and for write HANDOFF_OUT,
#        HANDOFF_TITLE, HANDOFF_COMMIT

if {$::env(FLOW_DESIGN) eq "top"} {
    source flow/top/corners.tcl
} else {
    source flow/common.tcl
    source flow/corners.tcl
}

set step $::env(HANDOFF_STEP)
set database $::env(HANDOFF_DB)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set sdc $::env(HANDOFF_SDC)
set spef $::env(HANDOFF_SPEF)
set slacks $::env(HANDOFF_SLACKS)
set groups $::env(HANDOFF_GROUPS)

proc fail {message} {
    puts "handoff sdc: FAIL ($message)"
    exit 1
}

foreach file [list $database $sdc] {
    if {![file readable $file]} {
        fail "$file is missing"
    }
}

# one corner a session, as sign-off times it
set repair_corners [list $corner]
if {$::env(FLOW_DESIGN) eq "top"} {
    read_top_corners $repair_corners
    read_db $database
    apply_hooks
} else {
    read_kit_corners $repair_corners
    read_db $database
}

# parasitics
if {$::env(HANDOFF_EXTRACT)} {
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    file mkdir [file dirname $spef]
    write_spef $spef
} elseif {![file readable $spef]} {
    fail "$spef is missing"
}
read_spef $spef

# constraints
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]

# Worst setup and hold slack of the paths from and to each group of ports, in ps.
# A group with no timed path gets a dash.
proc worst_slack {side direction ports} {
    if {![llength $ports]} {
        return -
    }
    set from [expr {$direction eq "input" ? "-from" : "-to"}]
    sta::with_output_to_variable text {
        report_checks -path_delay $side $from $ports -format end -digits 3
    }
    set worst -
    foreach line [split $text \n] {
        if {[regexp {\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)\s*\(} $line -> slack]} {
            if {$worst eq "-" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

proc write_port_slacks {file} {
    global groups corner mode
    set sink [open $file w]
    puts $sink "# group check slack_ps ($mode, $corner)"
    foreach group $groups {
        set ports [get_ports -quiet $group]
        set inputs [lsearch -all -inline -exact -not [lmap port $ports {
            expr {[get_property $port direction] eq "input" ? $port : ""}
        }] ""]
        set outputs [lsearch -all -inline -exact -not [lmap port $ports {
            expr {[get_property $port direction] eq "output" ? $port : ""}
        }] ""]
        foreach {side check} {max setup min hold} {
            set worst -
            foreach {direction members} [list input $inputs output $outputs] {
                set slack [worst_slack $side $direction $members]
                if {$slack ne "-" && ($worst eq "-" || $slack < $worst)} {
                    set worst $slack
                }
            }
            puts $sink "$group $check $worst"
        }
    }
    close $sink
}

if {$step eq "time"} {
    write_port_slacks $slacks
    puts "handoff sdc: [file tail $sdc] timed at $corner"
    exit
}

# Written SDC
# The project's SDC is run again in a second interpreter whose SDC commands
# record their own text. Port and pin queries come back as their command text,
# so the written file names ports by the same patterns as the project's.
set references {}
set items {}
set recorder [interp create]

proc sdc_word {word} {
    if {[regexp {^\[.*\]$} $word]} {
        return $word
    }
    return [list $word]
}

proc sdc_object {command args} {
    return "\[[join [concat [list $command] [lmap word $args {sdc_word $word}]]]\]"
}

# concat of port queries, as the lane's SDC builds its port lists
proc sdc_concat {args} {
    set patterns {}
    foreach word $args {
        if {![regexp {^\[get_ports (.*)\]$} $word -> inner]} {
            error "concat of something other than port queries: $word"
        }
        lappend patterns {*}[lindex $inner 0]
    }
    return "\[get_ports [list $patterns]\]"
}

# The project's reference: the register clock pin that its helper picks at
# this corner, with that pin's early and late clock arrival for the header.
proc sdc_reference {clock} {
    global references
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "no reference pin for $clock after the clock tree"
    }
    set pin [lindex $words $at+1]
    set name [get_full_name $pin]
    sta::with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        error "no rising arrival of $clock at $name"
    }
    dict set references $clock [list $name $early $late]
    return [list -clock $clock -reference_pin [sdc_object get_pins $name]]
}

# An input or output delay that sets the same side of the same ports again
# replaces the earlier line in place, as it does in the timer.
proc sdc_command {command args} {
    global items
    set line [join [concat [list $command] [lmap word $args {sdc_word $word}]]]
    if {$command in {set_input_delay set_output_delay}} {
        set key [regsub {(-max|-min) \S+} $line {\1}]
        for {set i 0} {$i < [llength $items]} {incr i} {
            lassign [lindex $items $i] kind text earlier
            if {$kind eq "command" && $earlier eq $key} {
                lset items $i [list command $line $key]
                lappend items [list dropped "" ""]
                return
            }
        }
        lappend items [list command $line $key]
        return
    }
    lappend items [list command $line ""]
}

proc sdc_source {file} {
    global items
    if {[string match /opt/* $file]} {
        lappend items [list dropped "" ""]
        return
    }
    sdc_file $file 1
}

# Comments and blank lines are kept. A sourced file loses its title line.
proc sdc_file {file nested} {
    global items recorder
    set source [open $file]
    set lines [split [read $source] \n]
    close $source
    if {$nested && [string match #* [lindex $lines 0]]} {
        set lines [lrange $lines 1 end]
    } elseif {!$nested} {
        set lines [lrange $lines 1 end]
    }
    set command ""
    foreach line $lines {
        append command $line \n
        if {![info complete $command]} continue
        set text [string trim $command]
        set command ""
        if {$text eq ""} {
            lappend items [list blank "" ""]
        } elseif {[string match #* $text]} {
            lappend items [list comment $text ""]
        } else {
            interp eval $recorder $text
        }
    }
}

foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks
                 all_registers} {
    interp alias $recorder $command {} sdc_object $command
}
foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
                 set_propagated_clock set_clock_groups set_case_analysis set_driving_cell set_input_transition set_load
                 set_timing_derate set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
                 set_multicycle_path set_disable_timing set_max_transition set_max_capacitance set_max_fanout} {
    interp alias $recorder $command {} sdc_command $command
}
interp alias $recorder source {} sdc_source
interp alias $recorder at_mean_arrival {} sdc_reference
interp alias $recorder concat {} sdc_concat

if {[catch {sdc_file $sdc 0} message]} {
    fail "$sdc: $message"
}

# The comments of a paragraph whose commands were all dropped (the helper, or
# budgets that replaced the base's in place) go with them.
set kept {}
set run {}
foreach item [concat $items [list {blank "" ""}]] {
    lassign $item kind
    if {$kind eq "blank"} {
        if {[llength $run] && ([lsearch -exact -index 0 $run command] >= 0 || [lsearch -exact -index 0 $run dropped] < 0)} {
            lappend kept {*}[lsearch -all -inline -exact -not -index 0 $run dropped] {blank "" ""}
        }
        set run {}
    } else {
        lappend run $item
    }
}

set out $::env(HANDOFF_OUT)
file mkdir [file dirname $out]
set sink [open $out w]
puts $sink "# $::env(HANDOFF_TITLE), $mode mode, $corner corner, from commit $::env(HANDOFF_COMMIT) (ps, fF)"
puts $sink "# Written from $sdc on the routed layout. Each port delay counts from the clock"
puts $sink "# at the register clock pin given with it, whose arrival at this corner is:"
dict for {clock reference} $references {
    lassign $reference name early late
    puts $sink [format "#   %-8s %s, %.1f ps early, %.1f ps late" $clock $name $early $late]
}
puts $sink ""
foreach item $kept {
    lassign $item kind text
    puts $sink $text
}
puts $sink "# clock trees"
puts $sink "# The trees are built, so the clocks are propagated."
puts $sink "set_propagated_clock \[all_clocks\]"
close $sink

# The written file must stand alone.
set source [open $out]
set text [read $source]
close $source
if {[regexp -line {^\s*source\M|/opt/} $text]} {
    fail "$out still sources a file or names /opt"
}

write_port_slacks $slacks
puts "handoff sdc: [file tail $out] at $corner, [dict size $references] references"
