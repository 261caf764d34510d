# Clock insertion of the top's own registers at one corner, from a final database and its SPEF
#   env: INSERTION_DB, INSERTION_CORNER, INSERTION_SPEF, INSERTION_SDC, INSERTION_OUT

source flow/top/corners.tcl

set database $::env(INSERTION_DB)
set corner $::env(INSERTION_CORNER)
set spef $::env(INSERTION_SPEF)
set sdc $::env(INSERTION_SDC)
set out $::env(INSERTION_OUT)

proc fail {message} {
    puts "clock insertion: FAIL ($message)"
    exit 1
}

foreach file [list $database $spef $sdc] {
    if {![file readable $file]} {
        fail "$file is missing"
    }
}

# one corner a session, as the hand-off steps time it
set repair_corners [list $corner]
read_top_corners $repair_corners
read_db $database
apply_hooks
read_spef $spef
set ::clock_tree_built 1
if {[catch {read_constraints $sdc} message]} {
    fail $message
}
set_propagated_clock [all_clocks]

# earliest early and latest late rise arrival, and the mean of the midpoints
set rows {}
foreach clock {clk clk_reg} {
    set pins [register_clock_pins $clock]
    if {![llength $pins]} {
        fail "no registers on $clock"
    }
    set earliest ""
    set latest ""
    set sum 0.0
    foreach pin $pins {
        sta::with_output_to_variable text {report_arrival -digits 3 $pin}
        if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
            fail "no rising arrival of $clock at [get_full_name $pin]"
        }
        if {$earliest eq "" || $early < $earliest} {
            set earliest $early
        }
        if {$latest eq "" || $late > $latest} {
            set latest $late
        }
        set sum [expr {$sum + ($early + $late) / 2.0}]
    }
    lappend rows [format "%-8s %-7s %9d %9.1f %9.1f %9.1f" $corner $clock [llength $pins] \
        $earliest [expr {$sum / [llength $pins]}] $latest]
}

file mkdir [file dirname $out]
set sink [open $out w]
puts $sink "# [file normalize $database] with [file tail $spef] and [file tail $sdc] (ps)"
puts $sink [format "%-8s %-7s %9s %9s %9s %9s" corner clock registers earliest mean latest]
puts $sink [join $rows \n]
close $sink
puts [join $rows \n]
