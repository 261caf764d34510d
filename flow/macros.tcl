# Node SRAMs on the east side, then rows cut around them
source flow/common.tcl
open_stage 1_floorplan

set srams [sram_instances]
if {[llength $srams] != $sram_count} {
    error "found [llength $srams] $sram_master instances, expected $sram_count"
}

# Positions are snapped to the site and row grid from the core's corner.
set core [[block] getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set master [[lindex $srams 0] getMaster]
set sram_width [microns [$master getWidth]]
set sram_height [microns [$master getHeight]]

# The SRAMs' pins must fall on the tracks of their layer, so the row nearest
# the middle is taken whose edge is also on that layer's track pitch.
set grid [[block] findTrackGrid [[[ord::get_db] getTech] findLayer $sram_pin_layer]]
lassign [$grid getGridPatternY 0] track_origin track_count track_step
set track_pitch [microns $track_step]
set middle [expr {round(($core_top - $core_bottom - $sram_height) / 2 / $row_height)}]
set y ""
for {set offset 0} {$offset < 100 && $y eq ""} {incr offset} {
    foreach rows_below [list [expr {$middle - $offset}] [expr {$middle + $offset}]] {
        set candidate [expr {$core_bottom + $rows_below * $row_height}]
        if {abs($candidate / $track_pitch - round($candidate / $track_pitch)) < 1e-6} {
            set y $candidate
            break
        }
    }
}
if {$y eq ""} {
    error "no row edge lies on the $sram_pin_layer track pitch of $track_pitch um"
}
set x [expr {$core_right - $sram_width}]
foreach inst [lreverse $srams] {
    set x [expr {$core_left + floor(($x - $core_left) / $site_width) * $site_width}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $sram_orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "%s at %.3f %.3f %s" [$inst getName] $x $y $sram_orientation]
    set x [expr {$x - $sram_gap - $sram_width}]
}

# keep-out: no rows within the halo of an SRAM, and a blockage over the same
# ground so that global placement leaves it empty too. The rows left in each gap
# take the buffers of the pins of the SRAM east of it.
cut_rows -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y
foreach inst $srams {
    set box [$inst getBBox]
    create_blockage -region [list [expr {[microns [$box xMin]] - $sram_halo_x}] \
        [expr {[microns [$box yMin]] - $sram_halo_y}] \
        [expr {min([microns [$box xMax]] + $sram_halo_x, $core_right)}] \
        [expr {[microns [$box yMax]] + $sram_halo_y}]]
}

save_stage 2_macros
