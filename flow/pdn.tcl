# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, fed through the TopMetal1 straps that are the block's supply pins; the pitch and the
# via columns follow from the current that they carry (specification, Power grid)
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch $::env(CFR_STRAP_PITCH) -offset 12.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# SRAM grid, Metal5 across the vertical Metal4 supply pins
define_pdn_grid -name sram -macro -cells [list $::env(KERNEL_SRAM) $::env(DELAY_SRAM)] -orient {R0 MX} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# a turned SRAM's supply pins lie across the TopMetal1 straps, which reach them through via stacks
define_pdn_grid -name sram_turned -macro -cells $::env(KERNEL_SRAM) -orient {R90} -grid_over_boundary
add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}
