foreach lib $::env(CFR_SRAM_LIBS) {
  read_liberty $lib
}
foreach lef $::env(CFR_SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(CFR_DEF)
read_spef $::env(CFR_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CFR_SDC)

# every path of the block, as a cross-check against the sign-off figure
set worst [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
if {![llength $worst]} {
  error "no setup path found"
}
set worst_slack [expr {[$worst slack] * 1e9}]
set period [get_property [get_clocks clk_core] period]

# read data of each SRAM: worst setup slack over its output pins
set memories [lsort [lmap inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getName
}]]
if {![llength $memories]} {
  error "no SRAM instance found"
}

set report [open $::env(CFR_REPORT) w]
fconfigure $report -buffering line
puts $report [format "layout %s" $::env(CFR_DEF)]
puts $report [format "parasitics %s" $::env(CFR_SPEF)]
puts $report [format "clk_core period %.3f ns" $period]
puts $report [format "worst setup slack %.3f ns" $worst_slack]
puts $report ""
puts $report "instance\tmacro\tclock_to_output_ns\tslack_ns\tfailing_period_ns\tendpoint"
set worst_read ""
foreach db_name $memories {
  set inst [get_cells $db_name]
  set name [get_full_name $inst]
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  set path [lindex [find_timing_paths -from $outputs -path_delay max] 0]
  if {![llength $path]} {
    error "no setup path from the read data of $name"
  }
  set slack [expr {[$path slack] * 1e9}]
  set endpoint [get_full_name [$path pin]]

  # the macro's own delay: the latest arrival at the read data pin less the clock's at the clock pin
  set pins [lmap pin [[$path path] pins] { get_full_name $pin }]
  set owners [lmap pin $pins { string range $pin 0 [expr {[string last / $pin] - 1}] }]
  set at [lsearch -exact $owners $name]
  set data_pin [get_pins [lindex $pins $at]]
  set clock_pin [get_pins [lindex $pins [expr {$at + 1}]]]
  set output_names [lmap pin $outputs { get_full_name $pin }]
  if {$at < 0 || [lindex $owners $at+1] ne $name || ![get_property $clock_pin is_clock]
      || [get_full_name $data_pin] ni $output_names} {
    error "the path from $name does not start at its clock pin and a read data pin"
  }
  set data_arrival [expr {max([get_property $data_pin arrival_max_rise], [get_property $data_pin arrival_max_fall])}]
  set clock_to_output [expr {$data_arrival - [get_property $clock_pin arrival_max_rise]}]
  puts $report [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%s" $name [get_property $inst ref_name] $clock_to_output $slack \
    [expr {$period - $slack}] $endpoint]
  if {$worst_read eq "" || $slack < [lindex $worst_read 0]} {
    set worst_read [list $slack [get_full_name $data_pin] $endpoint]
  }
}

# the worst read path in full
close $report
report_checks -through [get_pins [lindex $worst_read 1]] -to [get_pins [lindex $worst_read 2]] \
  -path_delay max -fields {cap slew fanout} -digits 3 >> $::env(CFR_REPORT)
