# Placement region of the fetch master and resolve unit, and soft blockages over the channels and the north-east corner
source flow/top/open.tcl
open_stage 6_scan_swap

# Cells of both units may stand nowhere else, while other cells may also use the region.
set region [odb::dbRegion_create [block] midway]
lassign $midway_region x0 y0 x1 y1
odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
$region setRegionType INCLUSIVE
set members 0
foreach inst [[block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $midway_cells {
        if {[string match $pattern $name]} {
            $region addInst $inst
            incr members
            break
        }
    }
}
if {!$members} {
    error "no cell matches $midway_cells"
}

# Logic that only the two units' registers feed and read joins them. Synthesis
# leaves it without the units' names, and placed freely it piled up along the
# region's top and bottom edges, whose vertical tracks then overflowed.
set units [lsort -unique [lmap pattern $midway_cells {lindex [split $pattern .] 0}]]
set joined 0
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[string first . $name] >= 0 || [[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
    set outputs [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"]
    if {![llength $outputs]} continue
    set own 1
    foreach pin [concat [get_fanin -to $outputs -startpoints_only] [get_fanout -from $outputs -endpoints_only]] {
        set module [lindex [split [string map {\\ {}} [get_full_name [$pin instance]]] .] 0]
        if {$module ni $units} {
            set own 0
            break
        }
    }
    if {$own} {
        $region addInst $inst
        incr joined
    }
}
puts "region midway: $joined cells of their logic joined"
puts [format "region midway: %d cells in %.2f %.2f %.2f %.2f" $members $x0 $y0 $x1 $y1]

# channels between the lanes
set lanes [lmap name {u_lane0 u_lane1 u_lane2 u_lane3} {[[block] findInst $name] getBBox}]
lassign $lanes north_west north_east south_west south_east
create_blockage -$channel_blockage -region [list \
    [microns [$south_west xMin]] [microns [$south_west yMax]] \
    [microns [$north_east xMax]] [microns [$north_east yMin]]]
create_blockage -$channel_blockage -region [list \
    [microns [$south_west xMax]] [microns [$south_west yMin]] \
    [microns [$north_east xMin]] [microns [$north_east yMax]]]

# outer strip along each eastern lane and round its corner, clear of the top's SRAMs
set srams [concat [instances_of $park_master $park_pattern] [instances_of $reorder_master $reorder_pattern]]
set sram_west [tcl::mathfunc::min {*}[lmap inst $srams {microns [[$inst getBBox] xMin]}]]
set core_middle [expr {([microns [[[block] getCoreArea] yMin]] + [microns [[[block] getCoreArea] yMax]]) / 2}]
lassign $corner_reach inward east outward
foreach name $corner_lanes {
    set box [[[block] findInst $name] getBBox]
    set x0 [microns [$box xMin]]
    set x1 [expr {[microns [$box xMax]] + $east}]
    if {[microns [$box yMin]] > $core_middle} {
        set y0 [expr {[microns [$box yMax]] - $inward}]
        set y1 [expr {[microns [$box yMax]] + $outward}]
    } else {
        set y0 [expr {[microns [$box yMin]] - $outward}]
        set y1 [expr {[microns [$box yMin]] + $inward}]
    }
    if {$x1 > $sram_west - $sram_halo_x} {
        error "corner blockage of $name reaches into an SRAM's keep-out"
    }
    create_blockage -soft -region [list $x0 $y0 $x1 $y1]
    puts [format "corner blockage of %s: %.2f %.2f %.2f %.2f" $name $x0 $y0 $x1 $y1]
}

save_stage 7_regions
