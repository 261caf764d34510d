# Repair on placement estimates, then legal placement, with timing reports
source flow/top/open.tcl
open_stage 9_scan_stitch

set_dont_use $placement_dont_use
set_routing_layers -signal $signal_layers

# Channels closed while repair moves cells
# The soft blockages bind global placement alone. Repair moved about 470 cells
# of the east column into the east end of the horizontal channel, where the
# lanes box them in, and their wiring overflowed the channel's tracks.
set closed {}
foreach blockage [[block] getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend closed [odb::dbBlockage_create [block] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
foreach blockage $closed {
    odb::dbBlockage_destroy $blockage
}
check_placement
global_connect

estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_worst_slack -max -digits 1 > $reports/10_detail_place.slack.txt
report_tns -digits 1 >> $reports/10_detail_place.slack.txt
report_worst_slack -min -digits 1 >> $reports/10_detail_place.slack.txt
report_design_area >> $reports/10_detail_place.slack.txt
report_checks -path_delay max -group_path_count 40 -format end > $reports/10_detail_place.endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance} > $reports/10_detail_place.paths.txt
report_checks -path_delay min -group_path_count 5 > $reports/10_detail_place.hold.txt

save_stage 10_detail_place
write_verilog -remove_cells {TAPCELL*} $build/10_detail_place.v
