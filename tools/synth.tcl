lassign $argv netlist report_dir
set sources [lrange $argv 2 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count 8

# slow corner, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef

# scan twins come from the scan swap after the floorplan, and the clock gates only from the RTL
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# registers stay as written, so that the comparison with the RTL pairs every one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the netlist takes the name of its top module
read_rtl -top [file rootname [file tail $netlist]] {*}$sources
read_sdc -read_dir /opt/signoff constraints/cfr_func.sdc

synthesize -stages [file dirname $netlist]/stages
write_netlist $netlist

report_results > $report_dir/synth_results.rpt
report_cell_usage > $report_dir/synth_cells.rpt
report_checks -path_count 20 > $report_dir/synth_paths.rpt
