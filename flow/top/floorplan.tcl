# Die, core, rows and tracks around the lane cluster
source flow/top/open.tcl

read_kit
read_verilog $build/synth.v
link_design $design
read_constraints $mode_sdc

# The outline must keep the ratio and hold the cluster between its columns and strips.
set lane [[ord::get_db] findMaster $lane_master]
set lane_width [expr {[$lane getWidth] / 1000.0}]
set lane_height [expr {[$lane getHeight] / 1000.0}]
set width [expr {$west_column + 2 * $lane_width + $channel + $east_column}]
set height [expr {2 * $strip + 2 * $lane_height + $channel}]
if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
    error [format "lane of %.3f x %.3f um gives a die of %.3f x %.3f um, settings say %.3f x %.3f" \
        $lane_width $lane_height $width $height $die_width $die_height]
}
if {abs($die_width / $die_height - $aspect_ratio) > 0.001} {
    error [format "die ratio %.4f, target %.1f" [expr {$die_width / $die_height}] $aspect_ratio]
}

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $kit/openRoad/make_tracks.tcl

puts [format "die %.3f x %.3f um (ratio %.3f), strips %.2f um, columns %.2f and %.2f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $strip $west_column $east_column]
save_stage 1_floorplan
