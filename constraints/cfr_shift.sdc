source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 40.000 [get_ports clk_core]
set_clock_uncertainty -setup 0.200 [get_clocks clk_core]
set_clock_uncertainty -hold 0.050 [get_clocks clk_core]

# clk_cfg
create_clock -name clk_cfg -period 40.000 [get_ports clk_cfg]
set_clock_uncertainty -setup 0.200 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.050 [get_clocks clk_cfg]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# shift mode selects the scan inputs and hands every flop reset to the reset pins
set_case_analysis 1 [get_ports {test_mode scan_en}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.050 [get_ports m_axis_*]

# tester timing on clk_core
# chain 15 holds the clk_cfg flops, the other fifteen chains the clk_core flops
set core_outside [at_mean_arrival clk_core]
set cfg_chain_in [get_ports {scan_in[15]}]
set cfg_chain_out [get_ports {scan_out[15]}]
set core_inputs [concat [get_ports {rst_core_n s_axis_* win_strobe}] [delete_from_list [get_ports scan_in*] $cfg_chain_in]]
set core_outputs [concat [get_ports m_axis_*] [delete_from_list [get_ports scan_out*] $cfg_chain_out]]
set_input_delay {*}$core_outside -max 10.000 $core_inputs
set_input_delay {*}$core_outside -min 0.000 $core_inputs
set_output_delay {*}$core_outside -max 10.000 $core_outputs
set_output_delay {*}$core_outside -min 0.000 $core_outputs

# tester timing on clk_cfg
set cfg_outside [at_mean_arrival clk_cfg]
set cfg_inputs [concat [get_ports {rst_cfg_n cfg_req cfg_we cfg_addr* cfg_wdata*}] $cfg_chain_in]
set cfg_outputs [concat [get_ports {cfg_ack cfg_err cfg_rdata*}] $cfg_chain_out]
set_input_delay {*}$cfg_outside -max 10.000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0.000 $cfg_inputs
set_output_delay {*}$cfg_outside -max 10.000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0.000 $cfg_outputs

# clock domain crossings
# no chain crosses between the clocks, and the functional crossings keep their synchronizers, so only their delay is bounded
set_max_delay 6.500 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# no chain crosses between the clocks, and the functional crossings keep their synchronizers, so only their delay is bounded
set_max_delay 6.500 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# the tester clocks are not aligned to each other, so no hold relation exists between them
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# the tester clocks are not aligned to each other, so no hold relation exists between them
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
