# Lanes in their 2 x 2 cluster, the top's SRAMs in the east column, rows cut around them
source flow/top/open.tcl
open_stage 1_floorplan

set core [[block] getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]

proc place_fixed {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%-40s %-18s %9.3f %9.3f  %s" [$inst getName] [[$inst getMaster] getName] \
        [microns [$box xMin]] [microns [$box yMin]] $orientation]
}

# lanes
set lanes [instances_of $lane_master {u_lane[0-9]}]
if {[llength $lanes] != [dict size $lane_placement]} {
    error "found [llength $lanes] $lane_master instances, expected [dict size $lane_placement]"
}
foreach inst $lanes {
    lassign [dict get $lane_placement [$inst getName]] x y orientation
    place_fixed $inst $x $y $orientation
}

# park buffer: north end of the east column
set parks [instances_of $park_master $park_pattern]
if {[llength $parks] != 1} {
    error "found [llength $parks] $park_master instances, expected 1"
}
set park [lindex $parks 0]
set master [$park getMaster]
set x [expr {$core_left + floor(($core_right - [microns [$master getWidth]] - $core_left) / $site_width) * $site_width}]
set y [expr {floor(($park_top - [microns [$master getHeight]]) / $pin_track_pitch) * $pin_track_pitch}]
place_fixed $park $x $y $sram_orientation

# reorder banks: bank 0 lowest, bank 1 above it
set banks [instances_of $reorder_master $reorder_pattern]
if {[llength $banks] != 2} {
    error "found [llength $banks] $reorder_master instances, expected 2"
}
set y [expr {floor($reorder_bottom / $pin_track_pitch) * $pin_track_pitch}]
foreach inst $banks {
    set master [$inst getMaster]
    set x [expr {$core_left + floor(($core_right - [microns [$master getWidth]] - $core_left) / $site_width) * $site_width}]
    place_fixed $inst $x $y $sram_orientation
    set y [expr {ceil(($y + [microns [$master getHeight]] + $reorder_gap) / $pin_track_pitch) * $pin_track_pitch}]
}

# every signal pin of the macros on a track of its layer
set off_track 0
foreach inst [concat $lanes $parks $banks] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        foreach {layer box} [concat {*}[$iterm getGeometries]] {
            set grid [[block] findTrackGrid $layer]
            if {$grid eq "NULL"} continue
            if {[$layer getDirection] eq "HORIZONTAL"} {
                lassign [$grid getGridPatternY 0] origin count step
                set center [expr {([$box yMin] + [$box yMax]) / 2}]
            } else {
                lassign [$grid getGridPatternX 0] origin count step
                set center [expr {([$box xMin] + [$box xMax]) / 2}]
            }
            if {($center - $origin) % $step} {
                incr off_track
            }
        }
    }
}
if {$off_track} {
    error "$off_track macro pin shapes lie off the tracks of their layer"
}

# keep-outs: rows are cut around every macro, and hard blockages cover the lanes
# and SRAMs with their halos so that global placement leaves them empty
cut_rows -halo_width_x $lane_halo -halo_width_y $lane_halo
foreach inst [concat $lanes $parks $banks] {
    set box [$inst getBBox]
    set halo [expr {[[$inst getMaster] getName] eq $lane_master ? $lane_halo : $sram_halo_x}]
    create_blockage -region [list [expr {max([microns [$box xMin]] - $halo, $core_left)}] \
        [expr {max([microns [$box yMin]] - $halo, $core_bottom)}] \
        [expr {min([microns [$box xMax]] + $halo, $core_right)}] \
        [expr {[microns [$box yMax]] + $halo}]]
}

save_stage 2_macros
