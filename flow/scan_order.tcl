# Scan chains restitched in clock-leaf order on a built tree, shared by both levels

# The cell that drives a flop's clock pin: a leaf buffer of the tree, or a clock
# gate
proc clock_leaf {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    return [$net getName]
}

proc flop_entry {inst} {
    lassign [$inst getLocation] x y
    return [list $inst $x $y [clock_leaf $inst]]
}

# Flops grouped by leaf, as {leaf x y flops} with the group's mean location
proc leaf_groups {entries} {
    set groups [dict create]
    foreach entry $entries {
        dict lappend groups [lindex $entry 3] $entry
    }
    set found {}
    dict for {leaf flops} $groups {
        set x 0.0
        set y 0.0
        foreach entry $flops {
            set x [expr {$x + [lindex $entry 1]}]
            set y [expr {$y + [lindex $entry 2]}]
        }
        set count [llength $flops]
        lappend found [list $leaf [expr {$x / $count}] [expr {$y / $count}] $flops]
    }
    return $found
}

proc nearest {x y entries} {
    set best 0
    set best_distance inf
    set index 0
    foreach entry $entries {
        set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}

# Flops of groups in the given order, each group walked by nearest neighbour
# from where the chain stands; returns {flops x y}
proc walk_groups {x y groups} {
    set order {}
    foreach group $groups {
        set flops [lindex $group 3]
        while {[llength $flops]} {
            set index [nearest $x $y $flops]
            lassign [lindex $flops $index] inst x y
            set flops [lreplace $flops $index $index]
            lappend order $inst
        }
    }
    return [list $order $x $y]
}

# Flops split into count strips of equal size from the west, whole leaf groups
# kept together except where a strip boundary cuts one
proc leaf_strips {entries count} {
    set groups [lsort -real -index 1 [leaf_groups $entries]]
    set flat {}
    foreach group $groups {
        lappend flat {*}[lindex $group 3]
    }
    set total [llength $flat]
    set strips {}
    set first 0
    for {set strip 0} {$strip < $count} {incr strip} {
        set last [expr {($strip + 1) * $total / $count}]
        lappend strips [lrange $flat $first [expr {$last - 1}]]
        set first $last
    }
    return $strips
}

# One strip climbs the west half of its leaf groups from the south and comes
# back down the east half, so both ends of the chain sit at the south edge.
proc strip_up_and_down {entries} {
    set groups [lsort -real -index 1 [leaf_groups $entries]]
    set half [expr {[llength $groups] / 2}]
    set up [lsort -real -index 2 [lrange $groups 0 [expr {$half - 1}]]]
    set down [lsort -real -decreasing -index 2 [lrange $groups $half end]]
    set start [lindex [lsort -integer -index 2 $entries] 0]
    return [lindex [walk_groups [lindex $start 1] [lindex $start 2] [concat $up $down]] 0]
}

# One strip from a point, each time on to the leaf group whose nearest flop is
# closest
proc strip_from {x y entries} {
    set groups [leaf_groups $entries]
    set order {}
    while {[llength $groups]} {
        set best 0
        set best_distance inf
        set index 0
        foreach group $groups {
            set flops [lindex $group 3]
            lassign [lindex $flops [nearest $x $y $flops]] inst fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [walk_groups $x $y [list [lindex $groups $best]]] flops x y
        set groups [lreplace $groups $best $best]
        lappend order {*}$flops
    }
    return $order
}

# Leaf changes along a chain
proc leaf_changes {flops} {
    set changes 0
    set previous ""
    foreach inst $flops {
        set leaf [clock_leaf $inst]
        if {$previous ne "" && $leaf ne $previous} {
            incr changes
        }
        set previous $leaf
    }
    return $changes
}

proc chain_length {flops} {
    set length 0
    set previous ""
    foreach inst $flops {
        lassign [$inst getLocation] x y
        if {$previous ne ""} {
            lassign $previous px py
            set length [expr {$length + abs($x - $px) + abs($y - $py)}]
        }
        set previous [list $x $y]
    }
    return [expr {$length / 1000.0}]
}

# Rewires chains whose flops are already stitched, in the new order. The head is
# the net at the old first flop's SI, and each chain's tails (from chain_tail)
# move to its new last flop. Buffers that repair put into the old chains and
# that drive nothing afterwards go.
proc restitch {old new tails} {
    set heads {}
    set candidates {}
    foreach flops $old {
        lappend heads [[[lindex $flops 0] findITerm SI] getNet]
        foreach inst $flops {
            set net [[$inst findITerm SI] getNet]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] && [regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
                    lappend candidates [$iterm getInst]
                }
            }
        }
    }
    foreach flops $old tail $tails {
        foreach item $tail {
            $item disconnect
        }
    }
    foreach flops $new head $heads tail $tails {
        set net $head
        foreach inst $flops {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $net
            set net [[$inst findITerm QN] getNet]
        }
        foreach item $tail {
            $item connect $net
        }
    }
    set removed 0
    while {[llength $candidates]} {
        set next {}
        foreach inst [lsort -unique $candidates] {
            set output ""
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    set output [$iterm getNet]
                }
            }
            if {$output eq "" || $output eq "NULL"} continue
            set loads 0
            foreach iterm [$output getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {$loads || [llength [$output getBTerms]]} continue
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
            if {$input ne "NULL"} {
                foreach iterm [$input getITerms] {
                    if {[$iterm isOutputSignal] && [regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
                        lappend next [$iterm getInst]
                    }
                }
            }
        }
        set candidates $next
    }
    return $removed
}

# Scan flops of one chain as the netlist connects them, from a net on
proc trace_chain {net} {
    set flops {}
    set seen [dict create]
    while {1} {
        set next [chain_sinks $net]
        if {![llength $next]} break
        if {[llength $next] > 1} {
            error "chain forks at [[lindex $next 0] getName]"
        }
        set inst [lindex $next 0]
        if {[dict exists $seen $inst]} {
            error "chain loops at [$inst getName]"
        }
        dict set seen $inst 1
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }
    return $flops
}

proc chain_sinks {net} {
    set flops {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend flops $inst
        } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend flops {*}[chain_sinks $output]
            }
        }
    }
    return $flops
}

# The pin or port that carries a chain's end on to its output, walked back from
# the output through buffers and inverters that serve it alone. A cell that
# also drives logic stays where it is, so that only the output side moves.
proc chain_tail {target} {
    set bterm [[block] findBTerm $target]
    if {$bterm eq "NULL"} {
        error "no port $target"
    }
    set item $bterm
    set net [$bterm getNet]
    while {1} {
        set driver ""
        set others 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {$iterm ne $item} {
                incr others
            }
        }
        foreach other [$net getBTerms] {
            if {$other ne $item} {
                incr others
            }
        }
        if {$others || $driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
            return $item
        }
        set item [$driver findITerm A]
        set net [$item getNet]
    }
}

proc write_chains {file chains} {
    set listing [open $file w]
    set chain 0
    foreach flops $chains {
        foreach inst $flops {
            puts $listing "$chain [$inst getName]"
        }
        incr chain
    }
    close $listing
}
