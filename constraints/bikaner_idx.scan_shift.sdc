# bikaner_idx, scan shift mode (ps, fF)

# clocks
# The tester runs both clocks at 100 MHz with aligned edges.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# Shift holds the test enable of every clock gate on, and test mode makes every
# synchronized reset follow its pin.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The park and reorder SRAMs have a typical view only, so they get 10% both ways.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]

# ports, against the mean clock arrival at the registers of their domain
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival clk_reg]

# query, west
set query_in [get_ports {query_valid query_key* query_tag*}]
set_input_delay {*}$core -max 400 $query_in
set_input_delay {*}$core -min 0 $query_in
set_output_delay {*}$core -max 400 [get_ports query_ready]
set_output_delay {*}$core -min 0 [get_ports query_ready]

# result, east
set_input_delay {*}$core -max 450 [get_ports result_ready]
set_input_delay {*}$core -min 0 [get_ports result_ready]
set result_out [get_ports {result_valid result_data*}]
set_output_delay {*}$core -max 450 $result_out
set_output_delay {*}$core -min 0 $result_out

# full-key fetch, AXI4 read master
set fetch_in [get_ports {fetch_arready fetch_rvalid fetch_rdata* fetch_rid* fetch_rresp* fetch_rlast}]
set fetch_out [get_ports {fetch_arvalid fetch_araddr* fetch_arlen* fetch_arid* fetch_rready}]
set_input_delay {*}$core -max 500 $fetch_in
set_input_delay {*}$core -min 0 $fetch_in
set_output_delay {*}$core -max 500 $fetch_out
set_output_delay {*}$core -min 0 $fetch_out

# configuration, AXI4-Lite slave on clk_reg
set cfg_in [get_ports {cfg_awvalid cfg_awaddr* cfg_wvalid cfg_wdata* cfg_wstrb* cfg_bready cfg_arvalid cfg_araddr* cfg_rready}]
set cfg_out [get_ports {cfg_awready cfg_wready cfg_bvalid cfg_bresp* cfg_arready cfg_rvalid cfg_rdata* cfg_rresp*}]
set_input_delay {*}$register -max 900 $cfg_in
set_input_delay {*}$register -min 0 $cfg_in
set_output_delay {*}$register -max 900 $cfg_out
set_output_delay {*}$register -min 0 $cfg_out

# scan chains 0 to 7 on clk, chain 8 on clk_reg
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 500 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 500 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$register -max 900 [get_ports {scan_in[8]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$register -max 900 [get_ports {scan_out[8]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[8]}]

# resets
# In test mode every synchronized reset follows its pin, so each pin reaches the
# reset of every functional flop of its domain through the reset tree, a path of
# over 1 ns. The pins are timed like the other inputs of their domains, at the
# shift period, with none of the functional mode's bound on the asynchronous
# assertion.
set_input_delay {*}$core -max 400 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$register -max 900 [get_ports rst_reg_n]
set_input_delay {*}$register -min 0 [get_ports rst_reg_n]
# The synchronizer flops are off the chains and bypassed in test mode, so the
# release of their clears has no removal relation to the shift clocks. Their
# clears are the only asynchronous pins that the reset pins reach in this mode.
set_false_path -hold -from [get_ports {rst_n rst_reg_n}] \
    -to [get_cells -hierarchical *reset_sync*meta_n*]
