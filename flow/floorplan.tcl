# Die, core, rows and tracks
source flow/common.tcl

read_kit
read_verilog $build/synth/$design.v
link_design $design
read_constraints $mode_sdc

set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $kit/openRoad/make_tracks.tcl

puts [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
save_stage 1_floorplan
