# Worst port slack of each port group and direction on a routed top, one mode and corner a session
#   env: PORT_DB, PORT_CORNER, PORT_MODE, PORT_SDC, PORT_OUT
source flow/top/corners.tcl

set database $::env(PORT_DB)
set corner $::env(PORT_CORNER)
set mode $::env(PORT_MODE)
set sdc $::env(PORT_SDC)
set out $::env(PORT_OUT)
set groups {query_* result_* fetch_* cfg_*}

foreach file [list $database $sdc] {
    if {![file readable $file]} {
        puts "port slacks: FAIL ($file is missing)"
        exit 1
    }
}

set repair_corners [list $corner]
read_top_corners $repair_corners
if {[file extension $database] eq ".def"} {
    read_def $database
} else {
    read_db $database
}
apply_hooks
extract_parasitics -for_timing -ext_model_file $kit/rcx_patterns.rules
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]

# worst slack and its path's ends, in ps
proc worst_path {side direction ports} {
    set from [expr {$direction eq "input" ? "-from" : "-to"}]
    sta::with_output_to_variable text {
        report_checks -path_delay $side $from $ports -format end -digits 3
    }
    set worst ""
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+\(.*\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)\s*\(} $line -> end slack]} {
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack $end]
            }
        }
    }
    return $worst
}

set sink [open $out w]
puts $sink "# mode corner group direction check slack_ps endpoint"
foreach group $groups {
    foreach direction {input output} {
        set ports [get_ports -quiet $group -filter "direction == $direction"]
        if {![llength $ports]} continue
        foreach {side check} {max setup min hold} {
            set worst [worst_path $side $direction $ports]
            if {$worst eq ""} {
                puts $sink "$mode $corner $group $direction $check - -"
            } else {
                puts $sink "$mode $corner $group $direction $check [lindex $worst 0] [lindex $worst 1]"
            }
        }
    }
}
close $sink

# input pins, by which the comparison tells input paths from others
set sink [open $out.inputs w]
foreach port [get_ports -quiet * -filter "direction == input"] {
    puts $sink [get_full_name $port]
}
close $sink
puts "port slacks: $mode $corner written to $out"
