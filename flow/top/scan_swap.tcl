# Plain flops to scan flops of the same drive and threshold, synchronizers left plain
source flow/top/open.tcl
open_stage 5_taps

set db [ord::get_db]
set enable [[[block] findBTerm $scan_enable] getNet]
set swapped 0
set kept {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} continue
    set name [$inst getName]
    set plain_name [string map {\\ {}} $name]
    set excluded 0
    foreach pattern $scan_excluded {
        if {[string match $pattern $plain_name]} { set excluded 1 }
    }
    if {$excluded} {
        lappend kept $plain_name
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "no scan flop for [$master getName]"
    }

    # Rebuild the flop under its own name. Its scan input loops back to its own
    # output until the chains are stitched after placement.
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create [block] $scan_master $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    incr swapped
}
global_connect

puts "scan flops: $swapped, plain flops kept: [llength $kept] ([join $kept {, }])"
save_stage 6_scan_swap
