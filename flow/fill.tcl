# Filler cells in every gap of every row, taps kept
source flow/common.tcl
open_stage 13_detail_route 1

filler_placement $filler_masters
check_placement
global_connect

save_stage 14_fill
