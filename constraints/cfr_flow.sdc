source constraints/cfr_func.sdc

# scan_en stays free during layout, so that hold repair also covers the shift paths into the scan inputs
unset_case_analysis [get_ports scan_en]
