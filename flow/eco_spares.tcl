source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(CFR_PATCH)
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix eco_$::env(CFR_ECO_NAME)_
set ::touched [dict create]
set ::log [open $::env(CFR_ECO_LOG) w]
puts $::log "spare\tgroup\tmaster\tfunction\tpin\tnet\tdistance_um"

# the database keeps brackets inside a name escaped, as DEF writes them
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# places of the cells and pins before the change, to hold the base layers to
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [concat [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# free spares: a spare gate of a group whose output drives nothing and whose inputs are all on the
# group's tie-low nets
set spares [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(\d+)_\d+$} [$inst getName] -> column row]} continue
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        set free 0
      }
    } elseif {$net eq "NULL" || ![string match spare_low_* [$net getName]]} {
      set free 0
    }
  }
  if {$free} {
    dict lappend spares [[$inst getMaster] getName] [list $inst ${column}_$row]
  }
}
utl::info FLW 980 "[dict size $spares] spare masters with free gates"

# each correction is the tree of gates that feeds one register; its gates go to one group, the
# nearest with free spares of every function it needs to the register and the driver of its
# released data input, since the released logic carries the late arrivals and the new terms
# come from decodes with slack
set gate_of [dict create]
foreach gate $spare_gates {
  dict set gate_of [lindex $gate 0] $gate
}
proc tree {index gate_of} {
  set result [list $index]
  foreach {pin source} [lindex [dict get $gate_of $index] 2] {
    if {[lindex $source 0] eq "gate"} {
      set result [concat [tree [lindex $source 1] $gate_of] $result]
    }
  }
  return [lsort -unique -integer $result]
}

set placement [dict create]
foreach rewire $spare_rewires {
  lassign $rewire register pin source
  set inst [$block findInst [db_name $register]]
  if {$inst eq "NULL"} {
    utl::error FLW 981 "the layout has no register $register"
  }
  set released [[$inst findITerm $pin] getNet]
  set points [list [centre $inst] [centre [[driver_of $released] getInst]]]
  set needed {}
  set indices [tree [lindex $source 1] $gate_of]
  foreach index $indices {
    lassign [dict get $gate_of $index] - function pins
    lappend needed $function
    foreach {gate_pin gate_source} $pins {
      lassign $gate_source kind name
      if {$kind ne "net"} continue
      set net [$block findNet [db_name $name]]
      if {$net eq "NULL" || [driver_of $net] eq "NULL"} {
        utl::error FLW 982 "the layout has no driven net $name"
      }
    }
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set here [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]

  # free spares of each group by function, and the group's distance from here
  set groups [dict create]
  dict for {master candidates} $spares {
    regexp {^sg13g2_(.*)_\d+$} $master -> function
    foreach candidate $candidates {
      lassign $candidate spare group
      if {[dict exists $placement [$spare getName]]} continue
      dict lappend groups $group $function $spare
    }
  }
  set best NULL
  set best_distance 1e30
  dict for {group free} $groups {
    set taken {}
    foreach function $needed {
      set spare NULL
      foreach {kind candidate} $free {
        if {$kind eq $function && $candidate ni $taken} {
          set spare $candidate
          break
        }
      }
      if {$spare eq "NULL"} break
      lappend taken $spare
    }
    if {[llength $taken] != [llength $needed]} continue
    set distance 0.0
    foreach spare $taken {
      lassign [centre $spare] x y
      set distance [expr {max($distance, abs($x - [lindex $here 0]) + abs($y - [lindex $here 1]))}]
    }
    if {$distance < $best_distance} {
      set best [list $group $taken]
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 983 "no group has free spares of $needed for $register"
  }
  foreach index $indices spare [lindex $best 1] {
    dict set placement $index [list $spare [lindex $best 0] $best_distance]
    dict set placement [$spare getName] $index
  }
}

# each gate in order, so that its sources are made first
set output_of [dict create]
foreach gate $spare_gates {
  lassign $gate index function pins
  lassign [dict get $placement $index] inst group best_distance
  set master [$inst getMaster]

  # the spare is kept from repair, so its connections are opened for the change alone
  $inst setDoNotTouch 0
  foreach {pin source} $pins {
    lassign $source kind name
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 984 "[$master getName] has no pin $pin"
    }
    if {$kind eq "tie"} {
      set net [$iterm getNet]
      puts $::log "[$inst getName]\t$group\t[$master getName]\t$function\t$pin\t[$net getName]\t0"
      continue
    }
    set tie [$iterm getNet]
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch 1
    touch $tie
    if {$kind eq "net"} {
      set net [$block findNet [db_name $name]]
    } else {
      set net [dict get $output_of $name]
    }
    $iterm connect $net
    touch $net
    puts $::log [format "%s\t%s\t%s\t%s\t%s\t%s\t%.1f" [$inst getName] $group [$master getName] $function $pin \
      [$net getName] [expr {$best_distance / $dbu}]]
  }
  set output [odb::dbNet_create $block "${prefix}spare_$index"]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      [$inst findITerm [$mterm getName]] connect $output
    }
  }
  touch $output
  dict set output_of $index $output
  $inst setDoNotTouch 1
}

# the registers take the outputs of their corrections
foreach rewire $spare_rewires {
  lassign $rewire register pin source
  set iterm [[$block findInst [db_name $register]] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  touch $old
  set net [dict get $output_of [lindex $source 1]]
  $iterm connect $net
  puts $::log "$register\t-\t-\t-\t$pin\t[$net getName]\t-"
}
close $::log

# nothing in the base layers may have changed: the same cells, masters and places
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] ||
      [dict get $before $name] ne [concat [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    incr changed
  }
}
if {$changed || [dict size $before] != [llength [$block getInsts]]} {
  utl::error FLW 985 "$changed cells were added, moved or changed"
}

# wires of every touched net go, and the router lays them again in the signal layers
global_route -start_incremental
foreach net [dict values $::touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# the router writes the congestion report only when some gcell edge is over its capacity
set congestion $::env(REPORTS_DIR)/congestion_spares.rpt
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion
utl::info FLW 986 "[dict size $::touched] nets to route again"
if {[file exists $congestion]} {
  utl::warn FLW 989 "the incremental global route left gcell edges over capacity, see $congestion"
} else {
  utl::info FLW 990 "the incremental global route left no gcell edge over capacity"
}

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  utl::error FLW 987 "the change left nets unrouted"
}

# routed length of each net of the change
set lengths [open $::env(CFR_ECO_NETS) w]
puts $lengths "net\tpins\twire_length_um"
foreach name [lsort [dict keys $::touched]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / double($dbu)}]
  puts $lengths [format "%s\t%d\t%.1f" $name [llength [$net getITerms]] $length]
}
close $lengths

# antenna diodes would change the base layers, so a violation stops the change
if {[check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log]} {
  utl::error FLW 988 "the rerouted nets break the antenna rules"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
