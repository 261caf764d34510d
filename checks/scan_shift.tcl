# Scan chains of a final netlist, traced from scan_in to scan_out
#   tclsh checks/scan_shift.tcl TOP CHAINS PLUSARGS_FILE NETLIST.. [-listing MODULE FILE]..
# Writes each chain's length and polarity for the shift simulation, and fails
# on a broken or forked chain, a scan flop on no chain or on two, or a chain
# that differs from the stitching record.

source [file join [file dirname [info script]] netlist.tcl]

set listings {}
set files {}
set arguments [lassign $argv top chain_count plusargs_file]
while {[llength $arguments]} {
    set arguments [lassign $arguments word]
    if {$word eq "-listing"} {
        set arguments [lassign $arguments module file]
        dict set listings $module $file
    } else {
        lappend files $word
    }
}
if {$plusargs_file eq "" || ![llength $files]} {
    puts stderr "usage: tclsh checks/scan_shift.tcl TOP CHAINS PLUSARGS_FILE NETLIST.. \[-listing MODULE FILE\]"
    exit 2
}

proc fail {message} {
    puts "scan chains: FAIL ($message)"
    exit 1
}

if {[catch {
    foreach file $files {
        netlist::read $file
    }
} message]} {
    fail $message
}
if {![netlist::has_module $top]} {
    fail "no module $top in $files"
}

proc is_scan_flop {master} {
    regexp {^SDFH} $master
}
proc is_buffer {master} {
    regexp {^(BUF|HB[0-9])} $master
}
proc is_inverter {master} {
    regexp {^(INV|CKINV)} $master
}

# The one scan-path end that a net reaches through buffers and inverters: a
# scan flop's SI, a scan input of a hardened block, or a scan output port
proc next_stop {module net} {
    set stops {}
    set queue [list [list $net 0]]
    set seen [dict create $net 1]
    set outputs {}
    foreach bit [netlist::port_bits $module scan_out] {
        dict set outputs [netlist::find $module $bit] $bit
    }
    while {[llength $queue]} {
        set queue [lassign $queue head]
        lassign $head current parity
        if {[dict exists $outputs $current]} {
            lappend stops [list port [dict get $outputs $current] $parity]
        }
        foreach load [netlist::loads $module $current] {
            lassign $load instance pin
            set master [netlist::master $module $instance]
            if {[is_scan_flop $master] && $pin eq "SI"} {
                lappend stops [list flop $instance $parity]
            } elseif {[netlist::has_module $master] && [string match {scan_in\[*\]} $pin]} {
                lappend stops [list block $instance $parity $pin]
            } elseif {([is_buffer $master] || [is_inverter $master]) && $pin eq "A"} {
                set out [netlist::net $module $instance Y]
                if {$out ne "" && ![dict exists $seen $out]} {
                    dict set seen $out 1
                    lappend queue [list $out [expr {$parity ^ [is_inverter $master]}]]
                }
            }
        }
    }
    return $stops
}

# Chain from one scan input port to its scan output port: a list of flop
# names (blocks' flops as INSTANCE/NAME), the inversion parity, the blocks
# passed as {INSTANCE CHAIN}
proc trace {module chain} {
    global traced
    if {[info exists traced($module,$chain)]} {
        return $traced($module,$chain)
    }
    set net [netlist::find $module "scan_in\[$chain\]"]
    set flops {}
    set blocks {}
    set parity 0
    while 1 {
        set stops [next_stop $module $net]
        if {[llength $stops] != 1} {
            error "$module chain $chain: [llength $stops] scan-path loads after [llength $flops] flops ([lrange $stops 0 3])"
        }
        lassign [lindex $stops 0] kind name step pin
        set parity [expr {$parity ^ $step}]
        switch $kind {
            port {
                if {$name ne "scan_out\[$chain\]"} {
                    error "$module chain $chain ends at $name"
                }
                break
            }
            flop {
                if {$name in $flops} {
                    error "$module chain $chain loops at $name"
                }
                lappend flops $name
                set parity [expr {$parity ^ 1}]
                set net [netlist::net $module $name QN]
            }
            block {
                set inner [netlist::master $module $name]
                regexp {\[([0-9]+)\]} $pin -> inner_chain
                lassign [trace $inner $inner_chain] inner_flops inner_parity
                foreach flop $inner_flops {
                    lappend flops "$name/$flop"
                }
                lappend blocks [list $name $inner_chain]
                set parity [expr {$parity ^ $inner_parity}]
                set net [netlist::net $module $name "scan_out\[$inner_chain\]"]
            }
        }
        if {$net eq ""} {
            error "$module chain $chain: output of [lindex $flops end] is open"
        }
    }
    set traced($module,$chain) [list $flops $parity $blocks]
    return $traced($module,$chain)
}

# scan flops of a module, its blocks' included
proc scan_flop_count {module} {
    set count 0
    foreach instance [netlist::instances $module] {
        set master [netlist::master $module $instance]
        if {[is_scan_flop $master]} {
            incr count
        } elseif {[netlist::has_module $master]} {
            incr count [scan_flop_count $master]
        }
    }
    return $count
}

foreach module [dict keys $netlist::modules] {
    netlist::index $module
}

set out [open $plusargs_file w]
set on_chains {}
set failed 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {[catch {trace $top $chain} result]} {
        puts "chain $chain: FAIL ($result)"
        set failed 1
        continue
    }
    lassign $result flops parity blocks
    foreach flop $flops {
        if {[dict exists $on_chains $flop]} {
            puts "chain $chain: FAIL ($flop is also on chain [dict get $on_chains $flop])"
            set failed 1
        }
        dict set on_chains $flop $chain
    }
    set passed [lmap block $blocks {join $block :}]
    puts [format "chain %d: %d flops, %s, through %s" $chain [llength $flops] \
        [expr {$parity ? "inverting" : "not inverting"}] [expr {[llength $passed] ? [join $passed ", "] : "no block"}]]
    puts $out "+length$chain=[llength $flops] +invert$chain=$parity"
}
close $out

# every scan flop on one chain
set total [scan_flop_count $top]
set chained [dict size $on_chains]
if {$chained != $total} {
    puts "scan flops: FAIL ($chained of $total on the chains)"
    set failed 1
} else {
    puts "scan flops: $total, all on the chains"
}

# each chain against the stitching record of its level, flop by flop
dict for {module file} $listings {
    if {![file readable $file]} {
        puts "stitching record of $module: FAIL ($file is missing)"
        set failed 1
        continue
    }
    set recorded {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[string trim $line] eq ""} continue
        if {![regexp {^(\d+)\s+(\S+)$} $line -> chain name]} {
            puts "stitching record of $module: FAIL (unparsed line '$line')"
            set failed 1
            continue
        }
        dict lappend recorded $chain [string map {\\ {}} $name]
    }
    close $channel
    dict for {chain names} $recorded {
        if {[catch {trace $module $chain} result]} {
            puts "stitching record of $module chain $chain: FAIL ($result)"
            set failed 1
            continue
        }
        set own [lmap flop [lindex $result 0] {if {[string first / $flop] >= 0} continue; set flop}]
        if {$own ne $names} {
            puts "stitching record of $module chain $chain: FAIL ([llength $own] flops traced, [llength $names] recorded, or in another order)"
            set failed 1
        } else {
            puts "stitching record of $module chain $chain: [llength $names] flops, same order"
        }
    }
}

if {$failed} {
    puts "scan chains: FAIL"
    exit 1
}
puts "scan chains: PASS"
