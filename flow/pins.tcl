# Ports on the edges that face their neighbours at the top level
source flow/common.tcl
open_stage 2_macros

set die [[block] getDieArea]
set middle [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
place_pin -pin_name $clock_port -layer $pin_layer_vertical \
    -location [list $middle [microns [$die yMin]]] -force_to_die_boundary

# Every other port must be given a side.
set placed [list $clock_port]
foreach {side patterns} $pin_sides {
    set names [lmap port [get_ports $patterns] {get_full_name $port}]
    set_io_pin_constraint -pin_names $names -region $side:*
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
