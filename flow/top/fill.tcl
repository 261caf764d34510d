# Filler cells in every gap of every row, taps kept
source flow/top/open.tcl
open_stage 14_detail_route 1

filler_placement $filler_masters
check_placement
global_connect

save_stage 15_fill
