# bikaner_idx layout settings, in um unless named otherwise

set design bikaner_idx
set mode_sdc constraints/bikaner_idx.func.sdc

# lane views
# The routed lane's own views, or until the lane is routed those that
# flow/lane_views.tcl writes from its latest database, one Liberty a corner.
set lane_master idx_lane
set lane_views build/idx_lane/views
set lane_lef $lane_views/idx_lane.lef
set lane_lib $lane_views/idx_lane_SS.lib

# floorplan
# The die is sized around the lane cluster. A lane is 161.784 x 99.36 um (its LEF),
# so the 2 x 2 cluster with its channels is 333.53 x 208.68 um. The west column
# holds the query registers, hash and dispatch (12.42 um). The east column holds
# the 33.25 um park SRAM, the reorder banks, the fetch master, the resolve unit
# and the wiring of 900 SRAM pins. The die keeps the 419.472 um width that the
# earlier 169.02 um lanes gave with a 59 um east column, whose west edge then
# ran out of routing tracks, so the east column takes the 14.47 um that the
# lanes gave up (73.49 um). The 1.6 ratio makes the die 262.17 um tall, which
# leaves 26.73 um for each of the north and south strips. They are wider than
# the 12 um that their east-west wiring needs, and take the park receivers, the
# configuration slave and part of the reorder logic.
set site asap7sc7p5t
set site_width 0.054
set row_height 0.270
set die_width 419.472
set die_height 262.17
set aspect_ratio 1.6
set core_margin 1.08
set channel 9.99
set west_column 12.42
set east_column 73.494
set strip 26.73

# lanes
# Lower-left corners. Lanes 2 and 3 are mirrored about x, so all four have their
# channel side (clock, reset, scan and re-injection pins) on the horizontal channel.
# Each corner puts the lane's M4 and M5 pins on the top's tracks (x a multiple
# of the 0.048 um pitch, y too for R0 and an odd half pitch for MX), or the
# router finds no way into them. Both channels come to 9.960 um.
set lane_placement {
    u_lane0 {12.432  136.08 R0}
    u_lane1 {184.176 136.08 R0}
    u_lane2 {12.432  26.76  MX}
    u_lane3 {184.176 26.76  MX}
}
set lane_halo 1.08

# top SRAMs, east column, against the core's east edge with their pins facing west
# The park buffer ends level with the north lanes' outer edge. The reorder banks
# stand one above the other near the south end, below the result pins.
set park_master fakeram7_64x256
set park_pattern {u_park.*}
set park_top 235.44
set reorder_master fakeregfile_128x64
# The register file's M4 obstruction starts 0.1 um inside its west edge, beside
# pins 0.024 um long. The router's pin patches ended in that gap, too close to
# the obstruction (601 of the 666 violations of the first route on the wide east
# column). The layout reads a copy whose M4 obstruction reaches the edge and
# covers the pins, as the node SRAM's does; make writes it.
set reorder_lef $build/lef/fakeregfile_128x64.lef
set reorder_pattern {u_reorder.g_bank\[([0-9])\].*}
set reorder_bottom 32.13
set reorder_gap 4.32
set sram_orientation R0
# The SRAMs' pins lie on their own 0.048 um grid, so each SRAM's y is snapped
# down to that pitch.
set pin_track_pitch 0.048
set sram_halo_x 1.08
set sram_halo_y 1.08

# routing
set signal_layers M2-M7
set top_routing_layer M7

# pins
# The scan pins sit below lane 3's channel-side scan pins, whose outputs leave
# the top straight from the lane.
set pin_layer_horizontal M4
set pin_layer_vertical M5
set clock_port clk
set pin_regions {
    left   {80 180}    {rst_n query_*}
    right  {106 136}   {result_*}
    top    {300 356}   {cfg_* clk_reg rst_reg_n}
    bottom {235 275}   {test_mode scan_en scan_in* scan_out*}
}
# The fetch bus keeps one order, west to east from fetch_arvalid and each bus from
# the bit written first, which the ECO repeats on the south edge below the same
# stretch of the east column.
set fetch_order {
    fetch_arvalid fetch_arready fetch_araddr[43:0] fetch_arlen[3:0] fetch_arid[2:0]
    fetch_rvalid fetch_rready fetch_rdata[127:0] fetch_rid[2:0] fetch_rresp[1:0] fetch_rlast
}
set fetch_side top
set fetch_start 371.436
set fetch_pitch 0.192

# power grid
# Rails and the M5/M6 straps feed the top's own rows, as in a lane. M7 straps
# cross the lanes and drop onto their M6 supply pins. M8 and M9 form the mesh
# under the bumps, at a pitch that divides the 40 um bump pitch.
set rail_width 0.018
# The core's straps stop lane_grid_halo um short of each lane's edges. Without
# it the lowest M6 strap of the north strip ran 0.24 um above the north lanes'
# M5 pin row and the M5 straps came down to it, so a pin under an M5 strap had to
# leave on M4 or M6 at once: at one pin pair of u_lane0 the router ended with 4
# violations there in every layout (on M4, and on M6 with M4 kept out). The rows
# stop 1.08 um from the lanes, which bounds the halo.
set lane_grid_halo 1.0
set strap_m5 {width 0.12 spacing 0.072 pitch 2.16 offset 1.08}
set strap_m6 {width 0.288 spacing 0.096 pitch 4.32 offset 1.08}
set strap_m7 {width 0.544 spacing 3.456 pitch 8.0 offset 2.0}
set strap_m8 {width 1.6 spacing 2.4 pitch 8.0 offset 2.0}
set strap_m9 {width 1.6 spacing 2.4 pitch 8.0 offset 0.2}
set supply_pin_layer M9
# V6 and V8 arrays at the default pitch break the via spacing rules.
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# bumps
# One array a rail at 40 um, in the same columns from x = 9 to 409, the ground
# array 20 um above the supply array. Both have sites over each lane's SRAM
# column, the park SRAM and the reorder banks. With the supply columns at 29 to
# 389 the drop reached 1.58% at the reorder banks, 25 um east of the last
# column. Each bump is fed as points on the M9 straps of its net under its
# 16 um pad.
set bump_pitch 40.0
set bump_pad 16.0
set bump_origin {VDD {9.0 20.0} VSS {9.0 40.0}}
set bump_point_step 6.0

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# scan
# Chains 0 to 7 are on clk and run through the top's segment before lane 0.
# Chain 8 holds the clk_reg flops. Synchronizer flops stay plain.
set scan_chains 8
set scan_clock clk
set register_chain 8
set register_clock clk_reg
set scan_enable scan_en
set scan_input scan_in
set scan_output scan_out
set scan_excluded {*reset_sync*}

# regions
# The fetch master and the resolve unit stay midway down the east column, the
# region's centre 139 um below the fetch pins on the north edge now and 124 um
# above them on the south edge after the ECO. Placement pulls both units to the
# region's top edge and leaves its bottom empty, so the top edge sits at 150.1 um
# to keep the filled part (112 to 150 um) level with the horizontal channel. At
# 165.1 um the channel's wiring turned north where it enters the east column and
# overflowed the channel's top gcell row there.
set midway_cells {u_fetch.* u_resolve.*}
set midway_region {347.07 97.1 418.392 150.1}

# Logic spilling out of the region took the east end of the horizontal channel,
# whose wiring then had no tracks left. Soft blockages keep global placement out
# of the channels and leave them to the repeaters that repair adds.
set channel_blockage soft

# Both lanes of a row send their park outputs east along the outer strip's
# inner rows, over the eastern lane's outer edge, and turn into the east column
# at that lane's corner. Placement packed park receivers and repeaters into
# those rows (482 cells in an 18 um square at the north-east corner), and the
# strips' gcell edges there overflowed. A soft blockage keeps global placement
# out of those rows along the whole outer edge of each eastern lane and round
# its corner, so that the wiring finds its tracks, while repair may still put
# repeaters there. Its reach from the corner into the east column, east, and
# into the strip is in um. Over the north edge's last 46 um alone the overflow
# moved 45 um west along the same rows, and with the north edge alone covered
# the south strip overflowed at the south-east corner.
set corner_lanes {u_lane1 u_lane3}
set corner_reach {9.4 14.0 6.6}

# placement
# The HB cells are delay cells for hold repair. Placement repair took them as
# repeaters on long wires, six in a row on one park SRAM output.
set placement_density 0.55
set placement_dont_use {HB*_ASAP7_75t_*}
# The worst ends are deep priority and counter chains a few ps either side of
# zero, and which of them fails changed from run to run by up to 40 ps. Repair
# aims past zero so that it takes the whole near-critical set.
set setup_margin 20

# port buffers, one a port, as the port driver outside
set port_buffer BUFx2_ASAP7_75t_R

# clock tree
# The register trees may cross the lanes on M7. Clock wires are estimated as M5,
# since the platform's default clock value is over twice M5's resistance.
set repair_corners {SS FF}
set clock_layers M4-M7
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 25
set sram_clock_buffer_offset 2.0

# lane trunk
# Four buffers in a row along the middle of the horizontal channel: a root
# beside the clock pin, a repeater above the western lanes' clock pins, a middle
# buffer halfway between the two pairs of lanes, and one buffer between the
# clock pins of each pair.
set trunk_buffer BUFx12f_ASAP7_75t_L
set trunk_root_offset 4.0

# root delays
# The lanes' registers are clocked at the trunk's arrival plus the insertion in
# the lane's view, and the configuration registers at the clk_reg tree's. Both
# are brought to the mean arrival of the registers they talk to with buffers at
# the root of the earlier tree, at SS.
set delay_buffer BUFx4_ASAP7_75t_L
set lane_balance_tolerance 10
set register_pattern u_cfg.*
# The clk_reg root delay brings the worst clk_reg to clk end to the hold
# margin of the repair after the tree, so that the repair finds no crossing
# end to pad.
set register_hold_target 15

# repair after the tree, in ps, at both corners in one session
# Setup keeps the placement's aim of +20 ps. Routed wires came out up to 4% slower
# in slew than their estimates in the lane.
set hold_margin 15
set slew_margin 10

# global route
# Repair on global routes pads hold to a smaller margin than on placement. With
# 15 ps it found 1,070 ends under the margin where 142 failed, added 3,180 hold
# buffers, and three of them on a reorder bank's write data cost that path 107 ps
# of setup. Only the ends under the margin are padded (the global-route hook),
# and detailed routing then took about 5 ps of FF hold from them, so the margin
# is 10 ps, which leaves some at the final database.
set routed_hold_margin 10
# Capacity kept back for pin access and vias, by layer. The router ends once no
# gcell edge lacks real tracks, and what is left over the adjusted capacity is
# reported as overflow beside it.
set routing_adjustment {M2-M7 0.25}
# Detailed routing starts only when no gcell edge lacks tracks and the clock
# groups' worst setup and hold slack at SS and FF are above this, in ps. What is
# left after extraction goes to the routed ECO.
set route_gate_wns -90
# Gcell edges of the global route allowed to hold more wires than tracks.
# The detailed router absorbs a few such edges by detouring into the
# neighbouring gcells. On the wide east column the global route left 3, all at
# the east mouth of the horizontal channel, and the router ended with 4
# violations at a north pin of u_lane0, none near those edges.
set route_gate_short_edges 3

# routed ECO
# Hold is checked again on the routed database with one corner loaded, so that
# clk_reg takes its own corner's latency, and only a miss is repaired. The
# repair pads every endpoint that meets hold narrowly unless its margin is below
# zero: at FF with a 5 ps margin it added 266 buffers for a worst hold of +2.8 ps
# and cost 8 SS setup paths up to 74 ps, which that session could not see.
set eco_hold_margin -0.001
# hold uncertainty at the park and reorder SRAMs' clock pins in the routed ECO,
# in ps: the SDC's 8 and 6 more (see flow/top/eco.tcl)
set eco_macro_hold_uncertainty 14
# Sign-off extracts the parasitics afresh and picks the port budgets' reference
# register itself, and its port hold slacks at SS came out up to 7.4 ps short
# of this session's (release 1.2 run record). The registers behind the input
# pins of both revisions are padded to the SDC's hold uncertainty and this
# correlation margin (derived in the release 1.3 run record, port gap).
set sdc_hold_uncertainty 8
set port_hold_margin 10

# fill
# Plain fillers only: they carry no metal but the rails, so they cannot break
# spacing to the routed wires.
set filler_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
