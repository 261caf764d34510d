# idx_lane, functional mode (ps, fF)

# clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode
# Shift is off in functional operation. Its paths are timed in the scan_shift mode.
set_case_analysis 0 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The node SRAMs have a typical view only, so they get 10% both ways.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# ports, against the mean clock arrival at the lane's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port runs to or from a register of the top, whose flops and wiring take
# 550 ps of the period both ways. The synchronized reset is one of them.
set query_in [get_ports {entry_valid entry_key* entry_tag* entry_seq*}]
set query_out [get_ports entry_credit]
set reinjection_in [get_ports {reinj_valid reinj_write reinj_last reinj_data*}]
set reinjection_out [get_ports {reinj_credit node_write_done}]
set result_in [get_ports leaf_credit]
set result_out [get_ports {leaf_valid leaf_seq* leaf_tag* leaf_status* leaf_number* leaf_restarted}]
set park_in [get_ports park_credit]
set park_out [get_ports {park_valid park_last park_data* restart}]
set reset_in [get_ports rst_n]
set scan_chain_in [get_ports scan_in*]
set scan_chain_out [get_ports scan_out*]

set lane_inputs [concat $query_in $reinjection_in $result_in $park_in $reset_in $scan_chain_in]
set lane_outputs [concat $query_out $reinjection_out $result_out $park_out $scan_chain_out]
set_input_delay {*}$outside -max 550 $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max 550 $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs
