define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(CFR_DB)

# port budgets count from the tree once it is built
set stage $::env(CFR_STAGE)
set ::clock_tree_built [expr {$stage ne "place"}]
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
switch $stage {
  place - cts { estimate_parasitics -placement }
  grt { estimate_parasitics -global_routing }
  route {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef [file rootname $::env(CFR_REPORT)].spef
    read_spef [file rootname $::env(CFR_REPORT)].spef
  }
}
set report [open $::env(CFR_REPORT) w]

# setup and hold over both corners
puts $report [format "setup wns %.3f ns" [worst_slack -max]]
puts $report [format "setup tns %.3f ns" [total_negative_slack -max]]
puts $report [format "hold wns %.3f ns" [worst_slack -min]]
puts $report [format "hold tns %.3f ns" [total_negative_slack -min]]

# allocator loop, from and to the allocator registers of both stages
set allocator [lmap cell [get_cells -hierarchical *u_stage*.u_allocator.*] {
  if {![get_property [get_lib_cells -of_objects $cell] is_sequential]} continue
  set cell
}]
set loop [find_timing_paths -from $allocator -to $allocator -path_delay max]
if {![llength $loop]} {
  error "no path found from and to the allocator registers"
}
puts $report [format "allocator loop worst setup slack %.3f ns" [expr {[[lindex $loop 0] slack] * 1e9}]]

# worst paths, one per endpoint
proc list_paths {report title paths} {
  puts $report "\n$title"
  foreach path [lrange $paths 0 19] {
    puts $report [format "%8.3f  %s -> %s" [expr {[$path slack] * 1e9}] \
      [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
  }
}
set worst [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack]
list_paths $report "worst setup and recovery paths" $worst
list_paths $report "worst setup paths without the resets" [lmap path $worst {
  if {[$path check_role] ne "setup"} continue
  set path
}]

# clock trees
if {$stage ne "place"} {
  with_output_to_variable latency {report_clock_latency -include_internal_latency}
  with_output_to_variable skew {report_clock_skew -setup}
  puts $report "\n$latency\n$skew"
}
close $report
