# Filler cells in every gap of every row, taps kept
source flow/top/open.tcl
open_stage 16_eco_ff 1

filler_placement $filler_masters
check_placement
global_connect

save_stage 17_fill
