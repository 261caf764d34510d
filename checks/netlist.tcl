# Reader for the flat gate-level netlists that the layout writes: modules,
# ports, instances with their pin nets, and assigns as net aliases.

namespace eval netlist {
    variable modules {}
    variable alias
    array set alias {}
}

proc netlist::clean {name} {
    string map {\\ {}} [string trim $name]
}

# Net names in a connection, most significant first
proc netlist::bits {expression} {
    set expression [string trim $expression]
    if {$expression eq ""} {
        return {}
    }
    if {[string index $expression 0] eq "\{"} {
        set expression [string range $expression 1 end-1]
    }
    set found {}
    foreach item [split $expression ,] {
        set item [clean $item]
        if {$item eq ""} continue
        if {[regexp {^[0-9]+'[bh]} $item]} {
            lappend found "const:$item"
        } else {
            lappend found $item
        }
    }
    return $found
}

proc netlist::read {file} {
    variable modules
    variable alias
    if {![file readable $file]} {
        error "netlist $file is missing"
    }
    set channel [open $file]
    set text [::read $channel]
    close $channel
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all -line {//.*$} $text {} text

    set module ""
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        while {[regsub {^endmodule\s*} $statement {} statement]} {
            set module ""
        }
        if {$statement eq ""} continue

        if {[regexp {^module\s+(\S+)\s*\(} $statement -> name]} {
            set module $name
            dict set modules $module ports {}
            dict set modules $module instances {}
            continue
        }
        if {$module eq ""} {
            error "$file: statement outside a module: [string range $statement 0 60]"
        }
        if {[regexp {^(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(.+)$} $statement -> direction - msb lsb names]} {
            foreach name [split $names ,] {
                set name [clean $name]
                dict set modules $module ports $name [list $direction $msb $lsb]
            }
            continue
        }
        if {[regexp {^wire\s} $statement]} continue
        if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
            set left [bits $left]
            set right [bits $right]
            if {[llength $left] != [llength $right]} {
                error "$file: assign of unequal widths: $statement"
            }
            foreach a $left b $right {
                join_nets $module $a $b
            }
            continue
        }
        if {[regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name body]} {
            set name [clean $name]
            set pins {}
            foreach {- pin expression} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
                dict set pins $pin [bits $expression]
            }
            dict set modules $module instances $name [list $master $pins]
            continue
        }
        error "$file: unparsed statement in $module: [string range $statement 0 80]"
    }
    if {$module ne ""} {
        error "$file: module $module has no endmodule"
    }
}

# Assigned nets are one net, named by either end
proc netlist::join_nets {module a b} {
    variable alias
    set a [find $module $a]
    set b [find $module $b]
    if {$a ne $b} {
        set alias($module,$a) $b
    }
}

proc netlist::find {module net} {
    variable alias
    while {[info exists alias($module,$net)]} {
        set net $alias($module,$net)
    }
    return $net
}

# Pins of an instance by bit: a bus pin of a module instance becomes PIN[i]
proc netlist::pin_bits {module pin nets master} {
    variable modules
    if {[llength $nets] == 1 && ![dict exists $modules $master]} {
        return [list $pin [find $module [lindex $nets 0]]]
    }
    set result {}
    if {[dict exists $modules $master ports $pin]} {
        lassign [dict get $modules $master ports $pin] - msb lsb
    } else {
        set msb ""
    }
    if {$msb eq ""} {
        return [list $pin [find $module [lindex $nets 0]]]
    }
    if {[llength $nets] != $msb - $lsb + 1} {
        error "$module: pin $pin of a $master has [llength $nets] nets for [expr {$msb - $lsb + 1}] bits"
    }
    set bit $msb
    foreach net $nets {
        lappend result "$pin\[$bit\]" [find $module $net]
        incr bit -1
    }
    return $result
}

# Per module: net -> loads {instance pin}, and instance -> {pin net}
proc netlist::index {module} {
    variable modules
    variable loads
    variable pins
    variable masters
    foreach {name entry} [dict get $modules $module instances] {
        lassign $entry master connections
        set masters($module,$name) $master
        set map {}
        foreach {pin nets} $connections {
            foreach {bit net} [pin_bits $module $pin $nets $master] {
                dict set map $bit $net
                lappend loads($module,$net) [list $name $bit]
            }
        }
        set pins($module,$name) $map
    }
}

proc netlist::has_module {module} {
    variable modules
    dict exists $modules $module
}

proc netlist::instances {module} {
    variable modules
    dict keys [dict get $modules $module instances]
}

proc netlist::master {module instance} {
    variable masters
    return $masters($module,$instance)
}

proc netlist::net {module instance pin} {
    variable pins
    if {![dict exists $pins($module,$instance) $pin]} {
        return ""
    }
    dict get $pins($module,$instance) $pin
}

proc netlist::loads {module net} {
    variable loads
    if {[info exists loads($module,$net)]} {
        return $loads($module,$net)
    }
    return {}
}

# Port bits of a module, msb first, as PORT[i] or PORT
proc netlist::port_bits {module port} {
    variable modules
    if {![dict exists $modules $module ports $port]} {
        return {}
    }
    lassign [dict get $modules $module ports $port] - msb lsb
    if {$msb eq ""} {
        return [list $port]
    }
    set result {}
    for {set bit $msb} {$bit >= $lsb} {incr bit -1} {
        lappend result "$port\[$bit\]"
    }
    return $result
}
