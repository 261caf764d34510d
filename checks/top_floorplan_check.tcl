# Placed top against its floorplan's keep-outs: the channels between the lanes and the outer strips of the eastern lanes
source flow/top/open.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "10_detail_place"}]
open_stage $stage

# targets: the plan's channels, and the keep-outs along the outer strips that cleared their overflow
set target_channel 9.96
set target_corner_lanes {u_lane1 u_lane3}
set target_corner_reach {9.4 14.0 6.6}
set tolerance 0.005

set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "FAIL $text"
}
proc pass {text} {
    puts "ok   $text"
}

# soft blockages of the placed top, in um
set soft {}
foreach blockage [[block] getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend soft [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
proc find_soft {name expected} {
    foreach box $::soft {
        set same 1
        foreach have $box want $expected {
            if {abs($have - $want) > $::tolerance} { set same 0 }
        }
        if {$same} {
            pass [format "%s keep-out, soft, %.2f %.2f %.2f %.2f" $name {*}$expected]
            return
        }
    }
    fault [format "no soft blockage over the %s (%.2f %.2f %.2f %.2f)" $name {*}$expected]
}

# channels between the lanes
lassign [lmap name {u_lane0 u_lane1 u_lane2 u_lane3} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} { error "no lane $name" }
    $inst getBBox
}] north_west north_east south_west south_east
set horizontal [list [microns [$south_west xMin]] [microns [$south_west yMax]] \
    [microns [$north_east xMax]] [microns [$north_east yMin]]]
set vertical [list [microns [$south_west xMax]] [microns [$south_west yMin]] \
    [microns [$north_east xMin]] [microns [$north_east yMax]]]
set widths [list [expr {[lindex $horizontal 3] - [lindex $horizontal 1]}] \
    [expr {[lindex $vertical 2] - [lindex $vertical 0]}]]
foreach width $widths {
    if {abs($width - $target_channel) > $tolerance} {
        fault [format "channel %.3f um wide, plan %.3f" $width $target_channel]
    }
}
find_soft "horizontal channel" $horizontal
find_soft "vertical channel" $vertical

# outer strips along the eastern lanes and round their corners, clear of the top's SRAMs
if {$corner_lanes ne $target_corner_lanes || $corner_reach ne $target_corner_reach} {
    fault "settings: corner keep-outs at $corner_lanes reaching $corner_reach, target $target_corner_lanes reaching $target_corner_reach"
}
set srams [concat [instances_of $park_master $park_pattern] [instances_of $reorder_master $reorder_pattern]]
if {[llength $srams] != 3} {
    fault "[llength $srams] top SRAMs, planned 3"
}
set sram_west [tcl::mathfunc::min {*}[lmap inst $srams {microns [[$inst getBBox] xMin]}]]
set middle [expr {([microns [[[block] getCoreArea] yMin]] + [microns [[[block] getCoreArea] yMax]]) / 2}]
lassign $target_corner_reach inward east outward
foreach name $target_corner_lanes {
    set lane [[[block] findInst $name] getBBox]
    if {[microns [$lane yMin]] > $middle} {
        set edge [microns [$lane yMax]]
        set box [list [microns [$lane xMin]] [expr {$edge - $inward}] [expr {[microns [$lane xMax]] + $east}] [expr {$edge + $outward}]]
    } else {
        set edge [microns [$lane yMin]]
        set box [list [microns [$lane xMin]] [expr {$edge - $outward}] [expr {[microns [$lane xMax]] + $east}] [expr {$edge + $inward}]]
    }
    if {[lindex $box 2] > $sram_west - $sram_halo_x} {
        fault "the keep-out of $name reaches into an SRAM's halo"
    }
    find_soft "outer strip of $name" $box
}

if {[llength $faults]} {
    puts "top floorplan: FAIL ([llength $faults] faults)"
    exit 1
}
puts "top floorplan: PASS"
