define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(CFR_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(CFR_SPEF)

# worst setup at the slow corner and worst hold at the fast one, for each data pin
set report [open $::env(CFR_REPORT) w]
puts $report "pin\tsetup_slow_ns\thold_fast_ns\tstartpoint_of_setup"
foreach name $::env(CFR_PINS) {
  set pin [get_pins $name]
  set setup [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0]
  set hold [lindex [find_timing_paths -to $pin -path_delay min -corner fast] 0]
  puts $report [format "%s\t%.3f\t%.3f\t%s" $name [expr {[$setup slack] * 1e9}] [expr {[$hold slack] * 1e9}] \
    [get_full_name [$setup startpoint]]]
}
foreach name $::env(CFR_PINS) {
  puts $report ""
  with_output_to_variable path {report_checks -to [get_pins $name] -corner slow -fields {cap slew fanout} -digits 3}
  puts $report $path
}
close $report
