source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 6.510 [get_ports clk_core]
set_clock_uncertainty -setup 0.200 [get_clocks clk_core]
set_clock_uncertainty -hold 0.050 [get_clocks clk_core]

# clk_cfg
create_clock -name clk_cfg -period 20.000 [get_ports clk_cfg]
set_clock_uncertainty -setup 0.200 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.050 [get_clocks clk_cfg]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode keeps scan shift and the test reset bypass switched off
set_case_analysis 0 [get_ports {test_mode scan_en}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_cfg}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [get_ports {s_axis_* win_strobe}]
set_load 0.050 [get_ports m_axis_*]
set_load 0.020 [get_ports cfg_*]
set_load 0.020 [get_ports scan_out*]

# sample stream
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 2.600 [get_ports s_axis_*]
set_input_delay {*}$core_outside -min 0.000 [get_ports s_axis_*]
set_output_delay {*}$core_outside -max 3.300 [get_ports m_axis_*]
set_output_delay {*}$core_outside -min 0.000 [get_ports m_axis_*]

# window strobe
set_input_delay {*}$core_outside -max 3.000 [get_ports win_strobe]
set_input_delay {*}$core_outside -min 0.000 [get_ports win_strobe]

# control port
set cfg_outside [at_mean_arrival clk_cfg]
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set cfg_outputs [get_ports {cfg_ack cfg_err cfg_rdata*}]
set_input_delay {*}$cfg_outside -max 9.000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0.000 $cfg_inputs
set_output_delay {*}$cfg_outside -max 9.000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0.000 $cfg_outputs

# scan ports, quiet in functional mode
# chain 15 holds the clk_cfg flops, the other fifteen chains the clk_core flops
set cfg_chain_in [get_ports {scan_in[15]}]
set cfg_chain_out [get_ports {scan_out[15]}]
set core_chain_in [delete_from_list [get_ports scan_in*] $cfg_chain_in]
set core_chain_out [delete_from_list [get_ports scan_out*] $cfg_chain_out]
set_input_delay {*}$core_outside -max 3.000 $core_chain_in
set_input_delay {*}$core_outside -min 0.000 $core_chain_in
set_output_delay {*}$core_outside -max 3.000 $core_chain_out
set_output_delay {*}$core_outside -min 0.000 $core_chain_out
set_input_delay {*}$cfg_outside -max 3.000 $cfg_chain_in
set_input_delay {*}$cfg_outside -min 0.000 $cfg_chain_in
set_output_delay {*}$cfg_outside -max 3.000 $cfg_chain_out
set_output_delay {*}$cfg_outside -min 0.000 $cfg_chain_out

# resets
# reset pins are asserted asynchronously and released through synchronizers, so only their delay is bounded
set_max_delay 6.500 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
# the synchronizers absorb any reset release time, so no hold check applies at the pins
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]

# clock domain crossings
# request level and held request fields into clk_core pass a two-flop synchronizer, so only their delay is bounded
set_max_delay 6.500 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# acknowledge, held read data and core ready into clk_cfg pass a two-flop synchronizer, so only their delay is bounded
set_max_delay 6.500 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# the clocks are asynchronous, so no hold relation exists between them
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# the clocks are asynchronous, so no hold relation exists between them
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
