# Scan chains stitched by location: the top's segment of chains 0 to 7 after
# lane 3, and chain 8 through the clk_reg flops
source flow/top/open.tcl
open_stage 8_global_place

proc clocked_by {clock} {
    set found {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict set found [get_full_name [$pin instance]] 1
    }
    return $found
}
set core_flops [clocked_by $scan_clock]
set register_flops [clocked_by $register_clock]

set core {}
set register {}
foreach inst [[block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    lassign [$inst getLocation] x y
    if {[dict exists $core_flops $name]} {
        lappend core [list $inst $x $y]
    } elseif {[dict exists $register_flops $name]} {
        lappend register [list $inst $x $y]
    } else {
        error "scan flop $name is on neither $scan_clock nor $register_clock"
    }
}

# Nearest neighbour from the chain's input, so that each hop is short.
proc order_from {x y flops} {
    set order {}
    while {[llength $flops]} {
        set best 0
        set best_distance inf
        set index 0
        foreach entry $flops {
            set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set entry [lindex $flops $best]
        set flops [lreplace $flops $best $best]
        lassign $entry inst x y
        lappend order $inst
    }
    return $order
}

proc port {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    return $bterm
}

proc pin_location {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Threads the flops from the net of the chain's input and returns the net of the
# last flop's output.
proc thread {net flops chain listing} {
    foreach inst $flops {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [[$inst findITerm QN] getNet]
        puts $listing "$chain [$inst getName]"
    }
    return $net
}

set listing [open $build/scan_chains.txt w]

# chains 0 to 7: the top's clk flops in strips from the west, each between lane
# 3's scan output and the chain's scan_out pin. With the segment after the lanes,
# every lane's scan input keeps the driver that the RTL gives it, and only the
# scan_out ports are rewired.
set lane3 [[block] findInst u_lane3]
set count [llength $core]
set by_x [lsort -integer -index 1 $core]
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set last [expr {($chain + 1) * $count / $scan_chains}]
    set strip [lrange $by_x $first [expr {$last - 1}]]
    set first $last

    # Placement may have buffered the output, so the segment goes between the
    # lane's output pin and whatever that net now drives.
    set lane_output [$lane3 findITerm "$scan_output\[$chain\]"]
    set net [$lane_output getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $lane_output} {
            lappend loads $iterm
        }
    }
    set ports [$net getBTerms]
    if {[llength $loads] + [llength $ports] != 1} {
        error "u_lane3/$scan_output\[$chain\] drives [llength $loads] pins and [llength $ports] ports, not one"
    }
    lassign [$lane_output getAvgXY] found x y
    if {!$found} {
        error "u_lane3/$scan_output\[$chain\] has no pin shape"
    }
    set tail [thread $net [order_from $x $y $strip] $chain $listing]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $tail
    }
    foreach bterm $ports {
        $bterm disconnect
        $bterm connect $tail
    }
    puts [format "chain %d: u_lane0 to u_lane3, then %d top flops" $chain [llength $strip]]
}

# chain 8: the clk_reg flops between scan_in[8] and scan_out[8]
set input [port "$scan_input\[$register_chain\]"]
set net [$input getNet]
if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "$scan_input\[$register_chain\]"]
    $input connect $net
}
lassign [pin_location $input] x y
set net [thread $net [order_from $x $y $register] $register_chain $listing]
set output [port "$scan_output\[$register_chain\]"]
set tied [$output getNet]
$output disconnect
if {$tied ne "NULL" && [llength [$tied getITerms]] + [llength [$tied getBTerms]] <= 1} {
    foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tied
}
$output connect $net
puts [format "chain %d: %d flops on %s" $register_chain [llength $register] $register_clock]
close $listing

save_stage 9_scan_stitch
write_verilog -remove_cells {TAPCELL*} $build/9_scan_stitch.v
