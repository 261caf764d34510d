# Global-route overflow by layer over the top's north and south strips and its
# horizontal channel, for openroad with QT_QPA_PLATFORM=offscreen
#   env: OVERFLOW_DEF, OVERFLOW_REPORTS, PLATFORM_DIR, FLOW_SETTINGS_OVERRIDE (optional)
# The router's own congestion report gives no layer, so the DEF is routed
# again here with the top's layers and adjustment, and each layer's congestion
# map is read gcell by gcell.

set kit $::env(PLATFORM_DIR)
set def $::env(OVERFLOW_DEF)
set reports $::env(OVERFLOW_REPORTS)
set stage [file rootname [file tail $def]]
source flow/top/settings.tcl
if {[info exists ::env(FLOW_SETTINGS_OVERRIDE)]} {
    source $::env(FLOW_SETTINGS_OVERRIDE)
}

proc fail {message} {
    global stage
    puts "overflow: FAIL ($message, $stage)"
    exit 1
}
if {![file readable $def]} {
    fail "$def is missing"
}
if {![file readable $lane_lef]} {
    fail "no lane abstract $lane_lef"
}

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master [list $park_master $reorder_master] {
    read_lef $kit/lef/$master.lef
}
read_lef $lane_lef
read_def $def
set block [ord::get_db_block]
proc microns {dbu} {
    global block
    expr {double($dbu) / [$block getDbUnitsPerMicron]}
}

# strips and channel from the lanes' outlines
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lane_master} {
        set box [$inst getBBox]
        lappend lanes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
}
if {[llength $lanes] != 4} {
    fail "[llength $lanes] lanes placed, 4 expected"
}
set lanes [lsort -real -index 1 $lanes]
set core [$block getCoreArea]
set west [tcl::mathfunc::min {*}[lmap lane $lanes {lindex $lane 0}]]
set east [tcl::mathfunc::max {*}[lmap lane $lanes {lindex $lane 2}]]
set south_top [tcl::mathfunc::min {*}[lmap lane [lrange $lanes 0 1] {lindex $lane 1}]]
set channel_bottom [tcl::mathfunc::max {*}[lmap lane [lrange $lanes 0 1] {lindex $lane 3}]]
set channel_top [tcl::mathfunc::min {*}[lmap lane [lrange $lanes 2 3] {lindex $lane 1}]]
set north_bottom [tcl::mathfunc::max {*}[lmap lane [lrange $lanes 2 3] {lindex $lane 3}]]
set regions [list \
    "north strip" [list $west $north_bottom $east [microns [$core yMax]]] \
    "channel" [list $west $channel_bottom $east $channel_top] \
    "south strip" [list $west [microns [$core yMin]] $east $south_top]]

# The congestion map is only filled once the display has been drawn.
file mkdir $reports
save_image -resolution 1 $reports/overflow.$stage.png
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -allow_congestion

set failed 0
lassign [split $signal_layers -] lowest highest
set layers {}
set inside 0
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    if {[$layer getName] eq $lowest} {
        set inside 1
    }
    if {$inside} {
        lappend layers [$layer getName]
    }
    if {[$layer getName] eq $highest} {
        break
    }
}
foreach layer $layers {
    gui::set_heatmap Routing Layer $layer
    gui::set_heatmap Routing rebuild
    set map $reports/overflow.$stage.$layer.csv
    gui::dump_heatmap Routing $map
    set channel [open $map]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    if {![string match x0,y0,x1,y1,* [lindex $lines 0]]} {
        fail "congestion map of $layer not understood"
    }
    foreach {name box} $regions {
        lassign $box rx0 ry0 rx1 ry1
        set cells 0
        set over 0
        set highest_use 0.0
        foreach line [lrange $lines 1 end] {
            if {[scan $line "%f,%f,%f,%f,%f" x0 y0 x1 y1 use] != 5} {
                fail "line '$line' of the $layer map not understood"
            }
            set x [expr {($x0 + $x1) / 2}]
            set y [expr {($y0 + $y1) / 2}]
            if {$x < $rx0 || $x > $rx1 || $y < $ry0 || $y > $ry1} continue
            incr cells
            if {$use > 100.0} {
                incr over
            }
            if {$use > $highest_use} {
                set highest_use $use
            }
        }
        if {$cells == 0} {
            fail "no gcells of $layer in the $name"
        }
        set pass [expr {$over == 0}]
        if {!$pass} {
            set failed 1
        }
        puts [format "overflow %s %s: %d of %d gcells over capacity, highest use %.0f%% (%s): %s" \
            $name $layer $over $cells $highest_use $stage [expr {$pass ? "PASS" : "FAIL"}]]
    }
}
exit $failed
