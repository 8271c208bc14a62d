# one corner per session, with the final layout's SPEF
foreach lib $::env(CFR_CLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(CFR_DB)
read_sdc $::env(CFR_SDC)
read_spef $::env(CFR_SPEF)
set_propagated_clock [all_clocks]

# sinks of each clock, macros included
set clocks {clk_core clk_cfg}
set sinks {}
set registers {}
foreach clock $clocks {
  dict set sinks $clock [all_registers -clock $clock -clock_pins]
  foreach pin [dict get $sinks $clock] {
    dict set registers [$pin instance] 1
  }
}

# port registers, one register deep through combinational logic
proc stops_at {cell} {
  expr {[dict exists $::registers $cell] || [get_property [get_lib_cells -of_objects $cell] is_sequential]}
}

# loads are followed from the input ports and drivers back from the output ports
proc port_registers {ports side} {
  set across [expr {$side eq "input" ? "output" : "input"}]
  set found {}
  set seen {}
  set nets [lmap port $ports { get_nets -of_objects $port }]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach pin [get_pins -of_objects $net -filter "direction == $side"] {
      set cell [$pin instance]
      if {[dict exists $seen $cell]} continue
      dict set seen $cell 1
      if {[stops_at $cell]} {
        if {[dict exists $::registers $cell]} { dict set found $cell 1 }
        continue
      }
      foreach next [get_pins -of_objects $cell -filter "direction == $across"] {
        set onward [get_nets -quiet -of_objects $next]
        if {[llength $onward]} { lappend nets $onward }
      }
    }
  }
  dict keys $found
}

# scan, test and reset ports are left out because they carry no functional data
set data_inputs [get_ports {s_axis_* win_strobe cfg_req cfg_we cfg_addr* cfg_wdata*}]
set data_outputs [get_ports {m_axis_* cfg_ack cfg_err cfg_rdata*}]
set captures [port_registers $data_inputs input]
set launches [port_registers $data_outputs output]
if {![llength $captures] || ![llength $launches]} {
  error "no register found behind the data ports"
}
set port_cells {}
foreach cell [concat $captures $launches] {
  dict set port_cells $cell 1
}

# SRAM clock pins, each of which must be a sink of one of the clocks
set sram_pins {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] in {CLK A_CLK B_CLK}} { dict set sram_pins $pin 1 }
  }
}
set clocked [concat {*}[dict values $sinks]]
foreach pin [dict keys $sram_pins] {
  if {$pin ni $clocked} {
    error "SRAM clock pin [get_full_name $pin] is no sink of [join $clocks { or }]"
  }
}

# the rising edge at a pin, midway between early and late arrival, so the derates cancel out
proc arrival {clock pin} {
  with_output_to_variable text {report_arrival -digits 6 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no rising arrival of $clock at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc figures {clock pins} {
  set origin [arrival $clock [get_ports $clock]]
  set latencies [lmap pin $pins { expr {[arrival $clock $pin] - $origin} }]
  set order [lsort -real -indices $latencies]
  set low [lindex $latencies [lindex $order 0]]
  set high [lindex $latencies [lindex $order end]]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  list [llength $pins] $low $high $mean [expr {$high - $low}] \
    [get_full_name [lindex $pins [lindex $order 0]]] [get_full_name [lindex $pins [lindex $order end]]]
}

set report [open $::env(CFR_CLOCK_REPORT) w]
puts $report "corner $::env(CFR_CLOCK_CORNER): [join [lmap lib $::env(CFR_CLOCK_LIBS) { file rootname [file tail $lib] }] {, }]"
puts $report "latency from the clock port to the rising edge at each sink, in ns, as the mean of early and late arrival"
puts $report "[llength $captures] input capture and [llength $launches] output launch registers\n"
puts $report [format "%-9s %-15s %6s %7s %7s %7s %7s  %s" clock sinks count min max mean skew "earliest and latest sink"]
foreach clock $clocks {
  set groups [dict create "port registers" {} "SRAM clock pins" {} "all sinks" {}]
  foreach pin [dict get $sinks $clock] {
    dict lappend groups "all sinks" $pin
    if {[dict exists $port_cells [$pin instance]]} { dict lappend groups "port registers" $pin }
    if {[dict exists $sram_pins $pin]} { dict lappend groups "SRAM clock pins" $pin }
  }
  dict for {group pins} $groups {
    if {![llength $pins]} {
      puts $report [format "%-9s %-15s %6d" $clock $group 0]
      continue
    }
    lassign [figures $clock $pins] count low high mean skew earliest latest
    puts $report [format "%-9s %-15s %6d %7.3f %7.3f %7.3f %7.3f  %s  %s" $clock $group $count $low $high $mean $skew $earliest $latest]
  }
}
close $report
