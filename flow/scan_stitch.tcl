# Scan chains stitched by location
source flow/common.tcl
open_stage 7_global_place

# Chain k takes the k-th strip of flops from the west. It climbs the strip's west
# half from the south edge, where the scan ports are, and comes back down its
# east half, so both ends sit near the ports.
set clocked {}
foreach pin [all_registers -clock $scan_clock -clock_pins] {
    dict set clocked [get_full_name [$pin instance]] 1
}
set flops {}
foreach inst [[block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {![dict exists $clocked [string map {\\ {}} [$inst getName]]]} {
        error "scan flop [$inst getName] is not on $scan_clock"
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set count [llength $flops]
set by_x [lsort -integer -index 1 $flops]

set chains {}
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set last [expr {($chain + 1) * $count / $scan_chains}]
    set strip [lrange $by_x $first [expr {$last - 1}]]
    set half [expr {[llength $strip] / 2}]
    set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    lappend chains [lmap entry [concat $up $down] {lindex $entry 0}]
    set first $last
}

# wiring: scan_in[k], then each flop's QN into the next one's SI, the last to scan_out[k]
proc port_net {name} {
    set port [[block] findBTerm $name]
    if {$port eq "NULL"} {
        error "no port $name"
    }
    return $port
}
set listing [open $build/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set input [port_net "$scan_input\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] "$scan_input\[$chain\]"]
        $input connect $net
    }
    foreach inst [lindex $chains $chain] {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [[$inst findITerm QN] getNet]
        puts $listing "$chain [$inst getName]"
    }
    set output [port_net "$scan_output\[$chain\]"]
    set tied [$output getNet]
    $output disconnect
    if {$tied ne "NULL" && [llength [$tied getITerms]] + [llength [$tied getBTerms]] <= 1} {
        foreach iterm [$tied getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tied
    }
    $output connect $net
    puts [format "chain %d: %d flops" $chain [llength [lindex $chains $chain]]]
}
close $listing

save_stage 8_scan_stitch
write_verilog -remove_cells {TAPCELL*} $build/8_scan_stitch.v
