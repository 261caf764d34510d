# Damaged copy of a netlist, to see the scan checks fail
#   tclsh checks/damage_netlist.tcl NETLIST COPY si|se
# si: the 100th scan flop takes its scan input from scan_in[0], which cuts the
#     flops before it out of their chain and forks chain 0
# se: the 100th scan flop has its scan enable tied low

lassign $argv source copy damage
if {$damage ni {si se}} {
    puts stderr "usage: tclsh checks/damage_netlist.tcl NETLIST COPY si|se"
    exit 2
}
set channel [open $source]
set text [read $channel]
close $channel

set starts [regexp -all -indices -inline {\n\s*SDFHx\d_ASAP7_75t_\w+\s} $text]
if {[llength $starts] < 100} {
    puts stderr "$source has [llength $starts] scan flops"
    exit 1
}
set start [lindex $starts 99 0]
set end [string first ";" $text $start]
set statement [string range $text $start $end]
if {$damage eq "si"} {
    set changed [regsub {\.SI\([^)]*\)} $statement {.SI(scan_in[0])} statement]
} else {
    set changed [regsub {\.SE\([^)]*\)} $statement {.SE(1'b0)} statement]
}
if {!$changed} {
    puts stderr "no $damage pin in [string trim $statement]"
    exit 1
}
file mkdir [file dirname $copy]
set channel [open $copy w]
puts -nonewline $channel [string replace $text $start $end $statement]
close $channel
regexp {SDFH\S+\s+(\S+)} $statement -> name
puts "$copy: $damage of $name changed"
