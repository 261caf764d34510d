# Well taps and end caps
source flow/common.tcl
open_stage 4_power_grid

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y
global_connect

save_stage 5_taps
