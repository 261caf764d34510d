# Placed top against its floorplan's keep-outs: the channels between the lanes and the north-east corner
source flow/top/open.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "10_detail_place"}]
open_stage $stage

# targets: the plan's channels, and the keep-out along the north strip that cleared its overflow
set target_channel 9.96
set target_corner_lane u_lane1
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

# north strip over the north-east lane and round its corner, level with the park SRAM's top
if {$corner_lane ne $target_corner_lane || $corner_reach ne $target_corner_reach} {
    fault "settings: corner keep-out at $corner_lane reaching $corner_reach, target $target_corner_lane reaching $target_corner_reach"
}
set corner [[[block] findInst $target_corner_lane] getBBox]
set x [microns [$corner xMax]]
set y [microns [$corner yMax]]
set parks [instances_of $park_master $park_pattern]
if {[llength $parks] != 1} {
    fault "[llength $parks] park SRAMs"
} else {
    set park [[lindex $parks 0] getBBox]
    if {abs([microns [$park yMax]] - $y) > $row_height} {
        fault [format "park SRAM top %.2f um, corner of %s at %.2f um" [microns [$park yMax]] $target_corner_lane $y]
    }
    if {$x + [lindex $target_corner_reach 2] > [microns [$park xMin]] - $sram_halo_x} {
        fault "corner keep-out reaches into the park SRAM's halo"
    }
}
lassign $target_corner_reach south east north
find_soft "north strip and corner" [list [microns [$corner xMin]] [expr {$y - $south}] [expr {$x + $east}] [expr {$y + $north}]]

if {[llength $faults]} {
    puts "top floorplan: FAIL ([llength $faults] faults)"
    exit 1
}
puts "top floorplan: PASS"
