# idx_lane layout settings, in um unless named otherwise

set design idx_lane
set mode_sdc constraints/idx_lane.func.sdc

# floorplan
# The routed lane, with its tree, hold buffers, repair and the three SRAMs,
# fills 54% of the core. At 3,090 sites a row the routed lane filled 51.7%
# (8,380 um2 of 16,219), so the core lost 134 sites of width.
set site asap7sc7p5t
set site_width 0.054
set row_height 0.270
set core_rows 360
set core_sites 2956
set core_margin 1.08
set routed_utilization 54

# routing
set signal_layers M2-M6
set top_routing_layer M6

# node SRAMs
# Three in a row against the east edge, all R0 with their pin edge facing west.
# The westmost faces the logic and the other two face the back of their western
# neighbour, whose M5 and M6 carry their wires over it.
set sram_master fakeram_256x128
set sram_count 3
set sram_orientation R0
set sram_gap 6.48
set sram_halo_x 1.08
set sram_halo_y 2.16
set sram_pin_layer M4

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set clock_port clk
set clock_side bottom
set pin_sides {
    left   {entry_valid entry_key* entry_tag* entry_seq* entry_credit}
    bottom {reinj_valid reinj_write reinj_last reinj_data* reinj_credit node_write_done
            rst_n scan_en scan_in* scan_out*}
    top    {leaf_valid leaf_seq* leaf_tag* leaf_status* leaf_number* leaf_restarted
            leaf_credit park_valid park_last park_data* park_credit restart}
}

# power grid
set supply_pin_layer M6
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 2.16 offset 1.08}
set strap_m6 {width 0.288 spacing 0.096 pitch 4.32 offset 1.08}

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# scan
set scan_chains 8
set scan_clock clk
set scan_enable scan_en
set scan_input scan_in
set scan_output scan_out

# placement
set placement_density 0.62

# port buffers, one a port, as the port driver at the top
set port_buffer BUFx2_ASAP7_75t_R

# clock tree
# Clock wires are estimated as M5, where the tree is routed; the platform's
# default clock value is over twice M5's resistance.
set clock_layers M4-M6
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 25
set sram_clock_pin clk
set sram_clock_buffer_offset 2.0

# repair after the tree, in ps, at both corners in one session
set repair_corners {SS FF}
set setup_margin 10
set hold_margin 20
# Routed wires came out up to 4% slower in slew than their estimates.
set slew_margin 10

# global route
set routing_adjustment 0.25

# fill
# Plain fillers only: they carry no metal but the rails, so they cannot break
# spacing to the routed wires.
set filler_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
