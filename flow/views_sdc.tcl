foreach lib $::env(CFR_VIEW_LIBS) {
  read_liberty $lib
}
foreach lef $::env(CFR_VIEW_LEFS) {
  read_lef $lef
}
read_def $::env(CFR_DEF)
read_spef $::env(CFR_SPEF)

# port budgets count from the mean arrival of the built trees, as at sign-off
set ::clock_tree_built 1

# names of a list of objects, or empty if the word holds anything else
proc object_names {word} {
  if {[catch {llength $word} count] || $count == 0} { return {} }
  set kind ""
  set names {}
  foreach item $word {
    if {![regexp {^_[0-9a-f]+_p_([A-Za-z]+)$} $item -> type]} { return {} }
    if {$kind ne "" && $type ne $kind} { return {} }
    set kind $type
    lappend names [expr {$type in {Clock LibertyCell} ? [get_name $item] : [get_full_name $item]}]
  }
  list $kind $names
}

# a whole bus is written as name[*]
proc port_patterns {names} {
  set buses {}
  set patterns {}
  foreach name $names {
    if {[regexp {^(.+)\[\d+\]$} $name -> base]} { dict lappend buses $base $name } else { lappend patterns $name }
  }
  dict for {base bits} $buses {
    set bits [lsort -command {apply {{a b} {
      expr {[regsub {.*\[(\d+)\]$} $a {\1}] - [regsub {.*\[(\d+)\]$} $b {\1}]}
    }}} $bits]
    if {[llength $bits] == [llength [get_ports -quiet "$base\[*\]"]]} {
      lappend patterns "$base\[*\]"
    } else {
      lappend patterns {*}$bits
    }
  }
  return $patterns
}

proc plain_word {word} {
  set found [object_names $word]
  if {![llength $found]} {
    if {[regexp {^[-\w.]+$} $word]} { return $word }
    return [list $word]
  }
  lassign $found kind names
  switch $kind {
    Port { set command get_ports; set names [port_patterns $names] }
    Pin { set command get_pins }
    Clock { set command get_clocks }
    Instance { set command get_cells }
    Net { set command get_nets }
    LibertyCell { set command get_lib_cells }
    default { error "no SDC form for $kind objects" }
  }
  if {[llength $names] == 1 && [regexp {^[\w.*]+$} [lindex $names 0]]} { return "\[$command [lindex $names 0]\]" }
  return "\[$command {[join $names]}\]"
}

# a port delay against a reference pin becomes one against the clock's edge, moved by the pin's clock arrival
# at this corner, late for -max and early for -min as the timer takes it
proc resolved_delay {words} {
  set command [lindex $words 0]
  set options {}
  set values {}
  set reference ""
  set sides {}
  for {set at 1} {$at < [llength $words]} {incr at} {
    set word [lindex $words $at]
    switch -- $word {
      -reference_pin { set reference [lindex $words [incr at]] }
      -clock { lappend options -clock [lindex $words [incr at]] }
      -max - -min { lappend sides [string range $word 1 end] }
      default {
        if {[string match -* $word] && ![string is double -strict $word]} { lappend options $word } else { lappend values $word }
      }
    }
  }
  lassign $values delay objects
  if {$reference eq ""} {
    return [list [concat $command $options [lmap side $sides { string cat - $side }] $delay [list $objects]]]
  }
  if {![llength $sides]} { set sides {max min} }
  set clock [lindex $options [expr {[lsearch $options -clock] + 1}]]
  set lines {}
  foreach side $sides {
    set arrival [get_property $reference arrival_${side}_rise]
    dict set ::clock_arrivals $clock $side $arrival
    dict set ::clock_arrivals $clock pin [get_full_name $reference]
    set moved [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
    lappend lines [concat $command $options -$side [format %.3f $moved] [list $objects]]
  }
  return $lines
}

set standard {get_ports get_pins get_clocks get_cells get_nets get_lib_cells all_inputs all_outputs all_clocks}
set clock_arrivals {}
set body {}
set chunk ""
set source [open $::env(CFR_SDC)]
foreach line [split [read $source] \n] {
  if {$chunk eq ""} {
    if {[string trim $line] eq "" || [string match "#*" [string trim $line]]} {
      lappend body $line
      continue
    }
  }
  append chunk $line \n
  if {![info complete $chunk]} continue
  set text [string trim $chunk]
  set chunk ""

  set words [uplevel #0 [list eval "list $text"]]
  uplevel #0 $text
  set command [lindex $words 0]
  if {$command in {source set}} continue

  set called [regexp -all -inline {\[(\w+)} $text]
  set verbatim [expr {[string first {$} $text] < 0}]
  foreach {match name} $called { if {$name ni $standard} { set verbatim 0 } }
  if {$command in {set_input_delay set_output_delay}} {
    lappend body {*}[lmap words [resolved_delay $words] { join [lmap word $words { plain_word $word }] " " }]
  } elseif {$verbatim} {
    lappend body $text
  } else {
    lappend body [join [lmap word $words { plain_word $word }] " "]
  }
}
close $source
if {[dict size $clock_arrivals] != [llength [all_clocks]]} {
  error "a clock has no port budget against a reference pin: the trees were not seen"
}

# the signed-off port slacks, for the read-back of the written file
set slacks [open $::env(CFR_VIEW_SLACKS) w]
foreach port [lsort [lmap port [concat [all_inputs -no_clocks] [all_outputs]] { get_full_name $port }]] {
  puts $slacks [join [list $port [get_property [get_ports $port] slack_max] [get_property [get_ports $port] slack_min]] \t]
}
close $slacks

set out [open $::env(CFR_VIEW_SDC) w]
puts $out "# $::env(CFR_LEVEL), $::env(CFR_VIEW_MODE) mode, $::env(CFR_VIEW_CORNER) corner: $::env(CFR_SDC) as signed off, with the port budgets"
puts $out "# moved from the mean clock arrival of the final layout to the clock's edge at its port"
dict for {clock arrival} $clock_arrivals {
  puts $out [format "# %s arrives at %.3f ns early and %.3f ns late at %s" $clock [dict get $arrival min] [dict get $arrival max] [dict get $arrival pin]]
}
while {[string trim [lindex $body 0]] eq ""} { set body [lrange $body 1 end] }
puts $out ""
puts $out [string trimright [join $body \n]]
puts $out ""
puts $out "# the budgets above count through the block's own clock trees"
puts $out "set_propagated_clock \[all_clocks\]"
close $out
