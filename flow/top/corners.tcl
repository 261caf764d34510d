# Slow and fast corners of the top in one session, for the stages after placement
source flow/top/open.tcl
source flow/corners.tcl

# The lane has a Liberty view a corner. The top's SRAMs have a typical view only,
# which serves both corners with the SDC's 10% derates.
proc read_top_corners {corners} {
    global kit lane_lef lane_views lane_master park_master reorder_master
    read_kit_corners $corners
    foreach master [list $park_master $reorder_master] {
        read_lef [macro_lef $master]
    }
    read_lef $lane_lef
    foreach corner $corners {
        foreach master [list $park_master $reorder_master] {
            read_liberty -corner $corner $kit/lib/NLDM/$master.lib
        }
        read_liberty -corner $corner $lane_views/${lane_master}_$corner.lib
    }
}

# Settings of the layout program itself, which the make include names
proc apply_hooks {} {
    if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
        uplevel #0 [list source $::env(FLOW_HOOKS)]
    }
}

# A stage after the tree: both corners, the constraints against the built tree
proc open_top_stage {stage} {
    global build kit mode_sdc repair_corners
    read_top_corners $repair_corners
    read_db $build/$stage.odb
    apply_hooks
    set ::clock_tree_built 1
    read_constraints $mode_sdc
    set_propagated_clock [all_clocks]
    source $kit/setRC.tcl
}

# Clock arrival at a pin at one corner, midway between early and late rise
proc rise_arrival {pin corner} {
    sta::with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

proc mean_arrival {pins corner} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [rise_arrival $pin $corner]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Clock pins of the registers of a clock, without macros and clock gates, as
# sign-off counts them for the mean arrival
proc register_clock_pins {clock {pattern *}} {
    set found {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
        if {![string match $pattern [get_full_name $pin]]} continue
        lappend found $pin
    }
    return $found
}

# Registers on clk that exchange data with the configuration registers on clk_reg
proc register_neighbours {} {
    global register_clock scan_clock register_pattern
    set cells [lmap pin [register_clock_pins $register_clock $register_pattern] {$pin instance}]
    set ends [get_fanout -from [get_pins -of_objects $cells -filter "direction == output"] -endpoints_only]
    set starts [get_fanin -to [get_pins -of_objects $cells -filter "direction == input"] -startpoints_only]
    set touched {}
    foreach pin [concat $ends $starts] {
        if {[$pin instance] ne ""} {
            dict set touched [get_full_name [$pin instance]] 1
        }
    }
    set found {}
    foreach pin [register_clock_pins $scan_clock] {
        if {[dict exists $touched [get_full_name [$pin instance]]]} {
            lappend found $pin
        }
    }
    return $found
}

# Clock insertion of the lane from its Liberty view at a slew on its clock pin,
# midway between its shortest and longest way to a register
proc lane_insertion {corner slew} {
    global lane_views lane_master
    set file [open $lane_views/${lane_master}_$corner.lib]
    set text [read $file]
    close $file
    set total 0.0
    foreach side {min max} {
        set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}]
        if {![regexp $pattern $text -> template values]} {
            error "$lane_master $corner view has no ${side}_clock_tree_path"
        }
        set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
        regexp $pattern $text -> index
        set index [split $index ,]
        set values [split $values ,]
        set value [lindex $values end]
        for {set i 1} {$i < [llength $index]} {incr i} {
            set x0 [lindex $index [expr {$i - 1}]]
            set x1 [lindex $index $i]
            if {$slew <= $x1} {
                set y0 [lindex $values [expr {$i - 1}]]
                set y1 [lindex $values $i]
                set value [expr {$y0 + ($y1 - $y0) * (max($slew, $x0) - $x0) / ($x1 - $x0)}]
                break
            }
        }
        set total [expr {$total + $value}]
    }
    return [expr {$total / 2.0}]
}

# Clock arrivals that the trunk and the clk_reg root delay are balanced on
proc clock_balance {corner} {
    global lane_master scan_clock register_clock register_pattern
    set lanes [lmap inst [instances_of $lane_master] {get_pins [$inst getName]/$::clock_port}]
    set registers [mean_arrival [register_clock_pins $scan_clock] $corner]
    set lane_pins [mean_arrival $lanes $corner]
    set slew [tcl::mathfunc::max {*}[lmap pin $lanes {get_property $pin slew_max_rise}]]
    set lane_registers [expr {$lane_pins + [lane_insertion $corner $slew]}]
    set configuration [mean_arrival [register_clock_pins $register_clock $register_pattern] $corner]
    set neighbours [mean_arrival [register_neighbours] $corner]
    return [dict create registers $registers lane_pins $lane_pins lane_slew $slew lane_registers $lane_registers \
                configuration $configuration neighbours $neighbours]
}

proc report_clock_balance {name} {
    global build repair_corners
    file mkdir $build/reports
    set file [open $build/reports/$name.clocks.txt w]
    puts $file [format "%-6s %10s %10s %10s %10s %10s %10s %10s %10s" corner registers lane_pins lane_slew \
                    lane_regs lane_gap cfg neighbours cfg_gap]
    foreach corner $repair_corners {
        set b [clock_balance $corner]
        puts $file [format "%-6s %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f" $corner \
            [dict get $b registers] [dict get $b lane_pins] [dict get $b lane_slew] [dict get $b lane_registers] \
            [expr {[dict get $b lane_registers] - [dict get $b registers]}] \
            [dict get $b configuration] [dict get $b neighbours] \
            [expr {[dict get $b configuration] - [dict get $b neighbours]}]]
    }
    close $file
}

# Worst slack of the paths between two clocks at one corner
proc crossing_slack {side from to corner} {
    sta::with_output_to_variable text {
        report_checks -path_delay $side -from [get_clocks $from] -to [get_clocks $to] -scene $corner -format end
    }
    set slack "-"
    foreach {line value} [regexp -all -line -inline {\)[ \t]+[^ \t\n]+[ \t]+[^ \t\n]+[ \t]+(-?[0-9.]+)} $text] {
        if {$slack eq "-" || $value < $slack} {
            set slack $value
        }
    }
    return $slack
}

# Hold buffers (repair names them hold*) by what they feed: the SRAMs' inputs,
# the lanes' inputs, and clk registers on paths that start at clk_reg registers
proc report_hold_buffers {name} {
    global build repair_corners register_clock scan_clock park_master reorder_master lane_master
    set sources {}
    foreach pin [all_registers -clock $register_clock -clock_pins] {
        dict set sources [get_full_name [$pin instance]] 1
    }
    set sinks {}
    foreach pin [all_registers -clock $scan_clock -data_pins] {
        dict set sinks [get_full_name $pin] 1
    }
    set count [dict create all 0 sram 0 lane 0 crossing 0]
    foreach inst [[block] getInsts] {
        if {![string match hold* [$inst getName]]} continue
        dict incr count all
        set cell [get_cells [$inst getName]]
        set ends [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only]
        set masters [lmap pin $ends {get_property [$pin instance] ref_name}]
        if {[lsearch -exact $masters $park_master] >= 0 || [lsearch -exact $masters $reorder_master] >= 0} {
            dict incr count sram
        }
        if {[lsearch -exact $masters $lane_master] >= 0} {
            dict incr count lane
        }
        set reaches 0
        foreach pin $ends {
            if {[dict exists $sinks [get_full_name $pin]]} {
                set reaches 1
                break
            }
        }
        if {!$reaches} continue
        set starts [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only]
        foreach pin $starts {
            if {[$pin instance] ne "" && [dict exists $sources [get_full_name [$pin instance]]]} {
                dict incr count crossing
                break
            }
        }
    }
    set file [open $build/reports/$name.hold_buffers.txt w]
    puts $file [format "hold buffers %d: SRAM inputs %d, lane inputs %d, %s to %s paths %d" \
        [dict get $count all] [dict get $count sram] [dict get $count lane] $register_clock $scan_clock \
        [dict get $count crossing]]
    foreach corner $repair_corners {
        puts $file [format "%s %s to %s: hold %s, setup %s; %s to %s: hold %s, setup %s" $corner \
            $register_clock $scan_clock [crossing_slack min $register_clock $scan_clock $corner] \
            [crossing_slack max $register_clock $scan_clock $corner] \
            $scan_clock $register_clock [crossing_slack min $scan_clock $register_clock $corner] \
            [crossing_slack max $scan_clock $register_clock $corner]]
    }
    close $file
}

# Worst slack, total negative slack and failing ends of each path group, at each
# corner, for setup and hold; returns {corner side group} -> {worst tns count}
proc group_slacks {} {
    global repair_corners
    set found {}
    foreach corner $repair_corners {
        foreach side {max min} {
            sta::with_output_to_variable text {
                report_checks -path_delay $side -scene $corner -format end -group_path_count 1000000 \
                    -endpoint_path_count 1
            }
            set group ""
            foreach line [split $text \n] {
                if {[regexp {^\S+ group (.+)$} $line -> group]} {
                    dict set found [list $corner $side $group] [list {} 0.0 0]
                    continue
                }
                if {$group eq "" || ![regexp {\)\s+\S+\s+\S+\s+(-?[0-9.]+)\s*(\(\S+\))?\s*$} $line -> slack]} continue
                lassign [dict get $found [list $corner $side $group]] worst tns count
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
                if {$slack < 0} {
                    set tns [expr {$tns + $slack}]
                    incr count
                }
                dict set found [list $corner $side $group] [list $worst $tns $count]
            }
        }
    }
    return $found
}

proc report_groups {name} {
    global build
    set file [open $build/reports/$name.groups.txt w]
    puts $file [format "%-6s %-6s %-14s %10s %12s %8s" corner check group worst tns failing]
    dict for {key value} [group_slacks] {
        lassign $key corner side group
        lassign $value worst tns count
        puts $file [format "%-6s %-6s %-14s %10.1f %12.1f %8d" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
            [string map {" " _} $group] $worst $tns $count]
    }
    close $file
}

# Regions of the top for the congestion figures, from the lanes' outlines, in um
proc routing_regions {} {
    global lane_master
    set core [[block] getCoreArea]
    lassign [lmap inst [instances_of $lane_master] {$inst getBBox}] north_west north_east south_west south_east
    set x0 [microns [$core xMin]]
    set x1 [microns [$core xMax]]
    return [list \
        north_strip [list $x0 [microns [$north_west yMax]] $x1 [microns [$core yMax]]] \
        south_strip [list $x0 [microns [$core yMin]] $x1 [microns [$south_west yMin]]] \
        horizontal_channel [list [microns [$south_west xMin]] [microns [$south_west yMax]] \
                                [microns [$south_east xMax]] [microns [$north_west yMin]]] \
        vertical_channel [list [microns [$south_west xMax]] [microns [$south_west yMin]] \
                              [microns [$north_east xMin]] [microns [$north_east yMax]]] \
        west_column [list $x0 [microns [$south_west yMin]] [microns [$south_west xMin]] [microns [$north_west yMax]]] \
        east_column [list [microns [$south_east xMax]] [microns [$south_east yMin]] $x1 [microns [$north_east yMax]]]]
}

# Overflowing gcell edges of a congestion report and the tracks over their
# adjusted capacity, by region, and the edges with more wires than real tracks;
# returns {tracks short_edges}
proc report_congestion_regions {report name} {
    global build routing_adjustment
    set kept [tcl::mathfunc::max {*}[dict values $routing_adjustment]]
    set regions [routing_regions]
    set totals [dict create]
    set short 0
    foreach region [concat [dict keys $regions] over_lanes] {
        dict set totals $region {0 0}
    }
    set text ""
    if {[file exists $report]} {
        set file [open $report]
        set text [read $file]
        close $file
    }
    set pattern {capacity:(\d+) usage:(\d+)[^\n]*\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)}
    foreach {match capacity usage x0 y0 x1 y1} [regexp -all -inline $pattern $text] {
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        set where over_lanes
        dict for {region box} $regions {
            lassign $box rx0 ry0 rx1 ry1
            if {$x >= $rx0 && $x <= $rx1 && $y >= $ry0 && $y <= $ry1} {
                set where $region
                break
            }
        }
        lassign [dict get $totals $where] edges tracks
        dict set totals $where [list [incr edges] [expr {$tracks + $usage - $capacity}]]
        # The adjusted capacity is rounded down, so the real one may be up to a
        # track more than the capacity over the kept share.
        if {$usage > floor(($capacity + 1) / (1.0 - $kept))} {
            incr short
        }
    }
    set file [open $build/reports/$name.regions.txt w]
    puts $file [format "%-20s %28s %10s %8s" region box edges tracks]
    set all 0
    dict for {region value} $totals {
        set box [expr {[dict exists $regions $region] ? [join [lmap v [dict get $regions $region] {format %.1f $v}]] : "-"}]
        puts $file [format "%-20s %28s %10d %8d" $region $box {*}$value]
        incr all [lindex $value 1]
    }
    puts $file [format "%-20s %28s %10s %8d" total "" "" $all]
    puts $file "gcell edges with more wires than real tracks: $short"
    close $file
    return [list $all $short]
}
