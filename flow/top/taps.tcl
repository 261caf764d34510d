# Well taps and end caps in the top's rows
source flow/top/open.tcl
open_stage 4_power_grid

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $lane_halo -halo_width_y $lane_halo
global_connect

save_stage 5_taps
