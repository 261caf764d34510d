# Ports on their edges, the fetch bus in its fixed order
source flow/top/open.tcl
open_stage 2_macros

set die [[block] getDieArea]
set die_left [microns [$die xMin]]
set die_right [microns [$die xMax]]
set die_bottom [microns [$die yMin]]
set die_top [microns [$die yMax]]

# clock at the middle of the horizontal channel, where the lanes' clock pins face it
set lane_box [[[block] findInst u_lane2] getBBox]
set channel_middle [expr {[microns [$lane_box yMax]] + $channel / 2}]
set channel_middle [snap $channel_middle 0.012 0.048]
place_pin -pin_name $clock_port -layer $pin_layer_horizontal \
    -location [list $die_left $channel_middle] -force_to_die_boundary
set placed [list $clock_port]

# fetch bus: one pin every fetch_pitch, west to east, each bus from the bit written first
set x $fetch_start
set y [expr {$fetch_side eq "top" ? $die_top : $die_bottom}]
foreach entry $fetch_order {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $entry -> bus first last]} {
        set step [expr {$first > $last ? -1 : 1}]
        set names {}
        for {set bit $first} {$bit != $last + $step} {incr bit $step} {
            lappend names "$bus\[$bit\]"
        }
    } else {
        set names [list $entry]
    }
    foreach name $names {
        if {[[block] findBTerm $name] eq "NULL"} {
            error "fetch order names $name, which is no port"
        }
        place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x $y] -force_to_die_boundary
        lappend placed $name
        set x [expr {$x + $fetch_pitch}]
    }
}
set fetch_ports [lmap port [get_ports fetch_*] {get_full_name $port}]
if {[llength $fetch_ports] != [llength [lsearch -all -glob $placed fetch_*]]} {
    error "fetch order covers [llength [lsearch -all -glob $placed fetch_*]] of [llength $fetch_ports] fetch ports"
}
if {$x > $die_right} {
    error "fetch pins run past the die's east edge"
}
puts [format "fetch pins %.3f to %.3f um on the %s edge" $fetch_start [expr {$x - $fetch_pitch}] $fetch_side]

# every other port within its stretch of its side
foreach {side range patterns} $pin_regions {
    set names [lmap port [get_ports $patterns] {get_full_name $port}]
    set_io_pin_constraint -pin_names $names -region $side:[join $range -]
    lappend placed {*}$names
}
set missing [lmap port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $placed} continue
    set name
}]
if {[llength $missing]} {
    error "ports without a side: $missing"
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2

save_stage 3_pins
