# CLOCKS
create_clock -name clk_lane -period 846.2 [get_ports clk_lane]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode: scan shift off and every clock gate under its own enable.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# EQUALIZER
set equalizer [get_ports {eq*_soft* eq*_valid}]
set_input_delay {*}$lane_outside -max 300 $equalizer
set_input_delay {*}$lane_outside -min 0 $equalizer

# RS DECODER
set decoder [get_ports {rsd*_data* rsd*_valid rsd*_cw_start rsd*_marker}]
set_output_delay {*}$lane_outside -max 380 $decoder
set_output_delay {*}$lane_outside -min 0 $decoder

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_outside -max 4000 $register_inputs
set_input_delay {*}$reg_outside -min 0 $register_inputs
set_output_delay {*}$reg_outside -max 4000 $register_outputs
set_output_delay {*}$reg_outside -min 0 $register_outputs

# REGISTER PORT CROSSINGS
# The request, the answer to the lane half's reset note and the held write flag, address and data
# go from clk_reg to clk_lane. The request and the answer are each taken through a two-flop
# synchroniser. The held buses are loaded a clk_reg cycle before the
# request rises and are sampled only once the synchronised request is seen, so a bound of one lane
# period settles every bit first. Hold has no meaning between the two clocks.
set_max_delay 846.2 -ignore_clock_latency \
  -from [get_cells {port_request* port_note_taken* port_write* port_address*}] -to [get_clocks clk_lane]
set_false_path -hold \
  -from [get_cells {port_request* port_note_taken* port_write* port_address*}] -to [get_clocks clk_lane]

# The acknowledge, the reset note and the lane reset flag go back to clk_reg through two-flop
# synchronisers. The read data is held from before the acknowledge rises until the request falls,
# and after a lane reset until the clk_reg half has answered the reset note, and is loaded only
# once the synchronised acknowledge is seen, so it is bounded like the other held buses.
set_max_delay 846.2 -ignore_clock_latency \
  -from [get_cells {port_acknowledge* port_reset_note* core_reset_n* file_read_data*}] -to [get_clocks clk_reg]
set_false_path -hold \
  -from [get_cells {port_acknowledge* port_reset_note* core_reset_n* file_read_data*}] -to [get_clocks clk_reg]

# RESETS
# Both resets are asynchronous inputs that reach only the first stage of their reset
# synchroniser. The bound keeps the flight of the release within one lane period.
set_max_delay 846.2 -ignore_clock_latency -from [get_ports {rst_lane_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_lane_n rst_reg_n}]

# TEST PORTS
# The chains carry no data in functional mode: scan_en is held at 0, so every scan flop takes D
# and the scan inputs reach only SI pins that the flops ignore. The scan ports therefore take no
# budget here (the specification gives them one only in shift, where shift.sdc times them), and
# are asynchronous ports with a bound of one lane period and no hold check, as the resets are.
set_max_delay 846.2 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 846.2 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
