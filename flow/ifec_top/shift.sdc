# CLOCKS
# Both clocks come from the tester at 10 ns in shift.
create_clock -name clk_lane -period 10000 [get_ports clk_lane]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift: every flop takes SI, and test mode opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DERATES
# The partitions' Liberty views are characterised at every corner, so no instance at this level
# has only a typical view and none takes the larger derate.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set lane_outside [at_mean_arrival clk_lane]
set reg_outside [at_mean_arrival clk_reg]

# CLK_LANE PORTS
# Chains 0 to 18 run on clk_lane, through the partitions and the top's own lane-domain flops.
set lane_inputs [get_ports {eq*_soft* eq*_valid scan_en test_mode scan_in[0] scan_in[1] scan_in[2]
  scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
  scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set lane_outputs [get_ports {rsd*_data* rsd*_valid rsd*_cw_start rsd*_marker scan_out[0] scan_out[1]
  scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
  scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16]
  scan_out[17] scan_out[18]}]
set_input_delay {*}$lane_outside -max 4000 $lane_inputs
set_input_delay {*}$lane_outside -min 0 $lane_inputs
set_output_delay {*}$lane_outside -max 4000 $lane_outputs
set_output_delay {*}$lane_outside -min 0 $lane_outputs

# CLK_REG PORTS
# Chain 19 holds the clk_reg flops of the register port.
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata* scan_in[19]}]
set register_outputs [get_ports {reg_ack reg_rdata* scan_out[19]}]
set_input_delay {*}$reg_outside -max 4000 $register_inputs
set_input_delay {*}$reg_outside -min 0 $register_inputs
set_output_delay {*}$reg_outside -max 4000 $register_outputs
set_output_delay {*}$reg_outside -min 0 $register_outputs

# REGISTER PORT CROSSINGS
# The chains never cross between the clocks, but the functional crossings of the register port
# stay in the netlist. They keep the bound of functional mode, one lane period, with the same
# reasons: a synchroniser behind each control signal and held buses sampled only after it.
set_max_delay 846.2 -ignore_clock_latency \
  -from [get_cells {port_request* port_note_taken* port_write* port_address*}] -to [get_clocks clk_lane]
set_false_path -hold \
  -from [get_cells {port_request* port_note_taken* port_write* port_address*}] -to [get_clocks clk_lane]
set_max_delay 846.2 -ignore_clock_latency \
  -from [get_cells {port_acknowledge* port_reset_note* core_reset_n* file_read_data*}] -to [get_clocks clk_reg]
set_false_path -hold \
  -from [get_cells {port_acknowledge* port_reset_note* core_reset_n* file_read_data*}] -to [get_clocks clk_reg]

# RESETS
# Asynchronous inputs in every mode, bounded as in functional mode.
set_max_delay 846.2 -ignore_clock_latency -from [get_ports {rst_lane_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_lane_n rst_reg_n}]
