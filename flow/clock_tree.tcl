# Clock tree on clk, with the SRAMs hung on the register tree after it
source flow/common.tcl
source flow/corners.tcl
read_kit_corners $repair_corners
read_db $build/9_detail_place.odb
read_constraints $mode_sdc
source $kit/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# port buffers and the scan enable tree
# scan_en is held by case analysis in both modes, so repair leaves its net whole
# unless told to buffer such ports.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# SRAM clock pins off the net
# The tree builder would give the SRAMs a macro tree of their own, clocked well
# ahead of the registers, so they join the register tree only once it is built.
set sram_clocks {}
foreach inst [sram_instances] {
    set pin [$inst findITerm $sram_clock_pin]
    lappend sram_clocks $pin
    $pin disconnect
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# leaf nets that drive registers on the free-running part of the tree: gated
# leaves stop while their gate is off
proc free_running {net} {
    global clock_port
    while {[$net getName] ne $clock_port} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 1
}
set leaves {}
foreach net [[block] getNets] {
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            incr registers
        }
    }
    if {$driver eq "" || !$registers || ![string match BUF* [[$driver getMaster] getName]]} continue
    if {![free_running $net]} continue
    lappend leaves [list $net {*}[$driver getLocation]]
}
if {![llength $leaves]} {
    error "no leaf net of the tree drives registers"
}

# SRAM clock pins back, each behind its own buffer
foreach pin $sram_clocks {
    lassign [$pin getAvgXY] found x y
    set best ""
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }

    # The buffer is of the nearest leaf's kind, stands beside the pin and hangs
    # on the leaf driver's input net, so that the SRAM is clocked about with the
    # registers and not behind a long leaf wire.
    set leaf_driver ""
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf_driver [$iterm getInst]
        }
    }
    set parent [[$leaf_driver findITerm A] getNet]
    $pin connect $parent
    set sram [[$pin getInst] getName]
    set name [string map {\\ {} [ _ ] _ . _} $sram]_clock
    insert_buffer -buffer_cell [[$leaf_driver getMaster] getName] \
        -load_pins [list "$sram/$sram_clock_pin"] \
        -location [list [expr {[microns $x] - $sram_clock_buffer_offset}] [microns $y]] \
        -buffer_name $name -net_name $name
    puts [format "%s/%s behind %s, beside %s on %s" $sram $sram_clock_pin $name \
        [$leaf_driver getName] [$parent getName]]
}
detailed_placement
check_placement
global_connect

# scan chains again, in clock-leaf order
# Stitched by location, neighbouring flops in a chain sat on different leaves
# and more than half the SI pins needed hold buffers. Flops on one leaf now follow
# each other, and each chain keeps its strip, its length and its ends.
source flow/scan_order.tcl
set old {}
set tails {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops [trace_chain [[[block] findBTerm "$scan_input\[$chain\]"] getNet]]
    lappend old $flops
    lappend tails [list [chain_tail "$scan_output\[$chain\]"]]
}
set entries {}
foreach flops $old {
    foreach inst $flops {
        lappend entries [flop_entry $inst]
    }
}
set new [lmap strip [leaf_strips $entries $scan_chains] {strip_up_and_down $strip}]
set before [lmap flops $old {list [leaf_changes $flops] [chain_length $flops]}]
set removed [restitch $old $new $tails]
set chain 0
foreach flops $new was $before {
    puts [format "chain %d: %d flops, leaf changes %d (was %d), %.0f um (was %.0f um)" $chain [llength $flops] \
        [leaf_changes $flops] [lindex $was 0] [chain_length $flops] [lindex $was 1]]
    incr chain
}
puts "$removed chain buffers left without loads removed"
write_chains $build/scan_chains.txt $new
detailed_placement
check_placement

# port budgets against the built tree
set ::clock_tree_built 1
read_constraints $mode_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
file mkdir $build/reports
report_cts -out_file $build/reports/10_clock_tree.cts.txt
report_corners 10_clock_tree

save_stage 10_clock_tree
