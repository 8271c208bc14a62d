source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(CFR_PATCH)
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix eco_$::env(CFR_ECO_NAME)_
set ::touched [dict create]
set ::log [open $::env(CFR_ECO_LOG) w]

# the database keeps brackets inside a name escaped, as DEF writes them
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc new_net {block name} {
  set name [db_name $name]
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 960 "net $name already exists"
  }
  odb::dbNet_create $block $name
}

proc find_inst {block name} {
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 961 "the layout has no cell $name"
  }
  return $inst
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 962 "[$inst getName] has no pin $pin"
  }
  $iterm connect $net
  touch $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# fill comes back once the patch is placed
remove_fillers
set released [dict create]
set released_places [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [$inst getPlacementStatus]
  dict set released_places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
}

proc released_moved {block places step} {
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] ne [concat [$inst getLocation] [$inst getOrient]]} {
      incr moved
    }
  }
  utl::info FLW 974 "$moved released cells moved after $step"
}

# leaves of the cones: released register outputs, and the outputs of the new registers
set net_of [dict create]
set new_output [dict create]
foreach leaf $eco_leaves {
  lassign $leaf key kind name pin state
  switch $kind {
    register {
      if {$state eq "new"} {
        set net [new_net $block $key]
        dict set new_output $name $net
      } else {
        set iterm [[find_inst $block $name] findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          set net [new_net $block "$prefix$key"]
          $iterm connect $net
        }
      }
    }
    port {
      set net [[$block findBTerm $name] getNet]
    }
    default {
      utl::error FLW 963 "leaf $key of kind $kind is not handled"
    }
  }
  touch $net
  dict set net_of $key $net
}

# cone cells and their inner nets, named after the new netlist
set patch_cells {}
foreach cell $eco_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] [db_name "$prefix$name"]]
  foreach {pin key} $pins {
    if {![dict exists $net_of $key]} {
      dict set net_of $key [new_net $block "$prefix$key"]
    }
    connect $inst $pin [dict get $net_of $key]
  }
  lappend patch_cells $inst
}

# released registers take their new data inputs; the old cones are swept below
set orphans {}
set new_flops {}
foreach entry $eco_registers {
  lassign $entry name master state data like
  if {$state eq "released"} {
    set inst [find_inst $block $name]
    foreach {pin key} $data {
      set iterm [$inst findITerm $pin]
      set old [$iterm getNet]
      $iterm disconnect
      touch $old
      lappend orphans [$old getName]
      connect $inst $pin [dict get $net_of $key]
    }
    continue
  }

  # new registers are scan flops from the start
  if {![regsub {^sg13g2_(dfrbpq?_[12])$} $master {sg13g2_s\1} twin]} {
    utl::error FLW 964 "no scan twin for $master of $name"
  }
  set inst [odb::dbInst_create $block [$db findMaster $twin] [db_name $name]]
  foreach {pin key} $data {
    connect $inst $pin [dict get $net_of $key]
  }
  if {[dict exists $new_output $name]} {
    connect $inst Q [dict get $new_output $name]
  }
  lappend new_flops [list $inst $like]
  lappend patch_cells $inst
}

# sweep the released gates that drive nothing any more
set removed {}
while {[llength $orphans]} {
  set net [$block findNet [lindex $orphans 0]]
  set orphans [lrange $orphans 1 end]
  if {$net eq "NULL" || [loads $net]} continue
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    if {![llength [$net getITerms]]} {
      dict unset ::touched [$net getName]
      odb::dbNet_destroy $net
    }
    continue
  }
  set driver_master [[$driver getMaster] getName]
  if {[string match *df* $driver_master] || [string match RM_* $driver_master]} continue
  set busy 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]]} {
      set busy 1
    }
  }
  if {$busy} continue
  set inputs {}
  set outputs {}
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      lappend outputs $pin_net
    } else {
      lappend inputs $pin_net
    }
  }
  lappend removed [list [$driver getName] $driver_master]
  odb::dbInst_destroy $driver
  foreach pin_net $outputs {
    if {![llength [$pin_net getITerms]] && ![llength [$pin_net getBTerms]]} {
      dict unset ::touched [$pin_net getName]
      odb::dbNet_destroy $pin_net
    }
  }
  foreach pin_net $inputs {
    touch $pin_net
    lappend orphans [$pin_net getName]
  }
}
utl::info FLW 965 "[llength $patch_cells] cells added, [llength $removed] released cells without loads removed"
foreach entry $removed {
  puts $::log "removed\t[lindex $entry 0]\t[lindex $entry 1]"
}

# a released net that now drives more than the fanout limit of 8 hands its patch loads to a
# buffer of the patch, fed from the net itself or from a buffered copy of it with room
set max_fanout 8
set leaf_buffers 0
proc copies {net} {
  set result [list $net]
  for {set index 0} {$index < [llength $result]} {incr index} {
    foreach iterm [[lindex $result $index] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend result $out
        }
      }
    }
  }
  return $result
}
foreach key [dict keys $net_of] {
  set net [dict get $net_of $key]
  if {[catch {$net getName}] || [loads $net] <= $max_fanout} continue
  set moved_loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![dict exists $released [[$iterm getInst] getName]]} {
      lappend moved_loads $iterm
    }
  }
  if {![llength $moved_loads]} continue
  set source NULL
  foreach copy [copies $net] {
    set room [expr {$max_fanout - [loads $copy]}]
    if {$copy eq $net} {
      incr room [llength $moved_loads]
    }
    if {$room >= 1} {
      set source $copy
      break
    }
  }
  if {$source eq "NULL"} {
    utl::error FLW 975 "no copy of [$net getName] has room for a buffer"
  }
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "${prefix}fanout_buffer_$leaf_buffers"]
  set buffered [new_net $block "${prefix}fanout_net_$leaf_buffers"]
  foreach iterm $moved_loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  connect $buffer X $buffered
  connect $buffer A $source
  touch $net
  lappend patch_cells $buffer
  puts $::log "fanout buffer\t[$buffer getName]\tfrom [$source getName]\t[llength $moved_loads] loads of [$net getName]"
  incr leaf_buffers
}
utl::info FLW 976 "$leaf_buffers released nets over the fanout limit hand their new loads to a buffer"

# first places: each new cell at the mean of the pins that it connects to, refined a few rounds
# a new flop goes by its data input alone, so that it stands at the end of its cone and its
# output carries the result to the loads
set place [dict create]
for {set round 0} {$round < 12} {incr round} {
  foreach inst $patch_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set flop [expr {[$inst findITerm D] ne "NULL"}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
      if {$flop && [[$iterm getMTerm] getName] ne "D"} continue
      if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[dict exists $place [$other_inst getName]]} {
          lassign [dict get $place [$other_inst getName]] x y
        } elseif {[dict exists $released [$other_inst getName]]} {
          lassign [centre $other_inst] x y
        } else {
          continue
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      dict set place [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $patch_cells {
  if {![dict exists $place [$inst getName]]} {
    utl::error FLW 966 "[$inst getName] connects to nothing placed"
  }
  lassign [dict get $place [$inst getName]] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# legalize the new cells only, with every released cell locked in its place
proc lock_released {block released} {
  foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_released {block released} {
  foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} {
      $inst setPlacementStatus [dict get $released [$inst getName]]
    }
  }
}

proc legalize {block released} {
  lock_released $block $released
  detailed_placement
  unlock_released $block $released
  check_placement
}

legalize $block $released
released_moved $block $released_places "legalizing the patch"
set moved 0.0
foreach inst $patch_cells {
  lassign [dict get $place [$inst getName]] x y
  lassign [centre $inst] new_x new_y
  set moved [expr {max($moved, (abs($new_x - $x) + abs($new_y - $y)) / $dbu)}]
}
utl::info FLW 970 [format "new cells legalized, the farthest %.1f um from its first place" $moved]

# clock, reset and scan enable of the new flops: groups of up to 8 nearby flops of one kind get
# a buffer of their own, a copy of the nearest buffer that drives that pin of a released flop of the
# same kind and whose input net has room under the fanout limit of 8, so the new sinks sit at the
# same depth as their neighbours and no released net takes more loads; the input net should have
# a driver of size 4 or more and no other copy, since two copies on a clock buffer of size 2
# delayed its released sinks by 40 ps
array set like_names $eco_like

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc clusters {insts size} {
  set left $insts
  set result {}
  while {[llength $left]} {
    set seed [lindex $left 0]
    set ranked [lsort -real -index 1 [lmap inst $left {list $inst [distance [centre $seed] [centre $inst]]}]]
    set cluster [lmap pair [lrange $ranked 0 [expr {$size - 1}]] {lindex $pair 0}]
    lappend result $cluster
    set left [lmap inst $left {if {$inst in $cluster} continue; set inst}]
  }
  return $result
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set added_buffers 0
set ::fed [dict create]
proc attach {block names pin cluster kind} {
  global db prefix max_fanout added_buffers
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $cluster {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set here [list [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]]

  # buffers that drive this pin of released flops of the kind, nearest first
  set seen [dict create]
  set candidates {}
  foreach name $names {
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} continue
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set buffer [$driver getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
    set input [[$buffer findITerm A] getNet]
    if {[loads $input] >= $max_fanout} continue

    # a weak driver, or one that already took a copy, would slow every released sink below it
    set feeder [driver_of $input]
    set weak [expr {$feeder eq "NULL" || [regexp {_[12]$} [[[$feeder getInst] getMaster] getName]]
                    || [dict exists $::fed [$input getName]]}]
    lappend candidates [list $buffer [distance $here [centre $buffer]] $weak]
  }
  set strong [lmap candidate $candidates {if {[lindex $candidate 2]} continue; set candidate}]
  if {[llength $strong]} {
    set candidates $strong
  }
  if {![llength $candidates]} {
    utl::error FLW 967 "no buffer to copy for the $pin of [[lindex $cluster 0] getName]"
  }
  set model [lindex [lsort -real -index 1 $candidates] 0 0]

  set buffer [odb::dbInst_create $block [$model getMaster] "${prefix}${kind}_buffer_$added_buffers"]
  $buffer setLocation [expr {round([lindex $here 0])}] [expr {round([lindex $here 1])}]
  $buffer setPlacementStatus PLACED
  set input [[$model findITerm A] getNet]
  dict set ::fed [$input getName] 1
  connect $buffer A $input
  set net [new_net $block "${prefix}${kind}_net_$added_buffers"]
  $net setSigType [$input getSigType]
  connect $buffer X $net
  foreach inst $cluster {
    connect $inst $pin $net
  }
  puts $::log "$kind buffer	[$buffer getName]	[[$model getMaster] getName]	from [$input getName]	copy of [$model getName]	[llength $cluster] flops"
  incr added_buffers
}

# flops grouped by the released flops whose clock or reset they share
set groups [dict create]
foreach entry $new_flops {
  lassign $entry inst like
  foreach {pin group} $like {
    dict lappend groups [list $pin $group] $inst
  }
}
dict for {key insts} $groups {
  lassign $key pin group
  set kind [expr {$pin eq "CLK" ? "clock" : "reset"}]
  foreach cluster [clusters $insts 8] {
    attach $block $like_names($group) $pin $cluster $kind
  }
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]] && [dict exists $released [$inst getName]]} {
    lappend scan_flops [$inst getName]
  }
}
foreach cluster [clusters [lmap entry $new_flops {lindex $entry 0}] 8] {
  attach $block $scan_flops SCE $cluster scan_enable
}

# each new flop joins the chain of the nearest released clk_core flop, right behind it
# a synchronizer's first stage keeps its second stage as its successor
proc scan_successor {net} {
  set seen {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $iterm
      }
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL" && [lsearch $seen [$out getName]] < 0} {
          lappend seen [$out getName]
          lappend nets $out
        }
      }
    }
  }
  return NULL
}

# the clock groups of the new flops are all clk_core
set core_flops {}
foreach entry $new_flops {
  set core_flops [concat $core_flops $like_names([dict get [lindex $entry 1] CLK])]
}
set core_flops [lsort -unique $core_flops]
set scan_links 0
foreach entry $new_flops {
  set inst [lindex $entry 0]
  lassign [centre $inst] x y
  set best NULL
  set best_distance 1e30
  foreach name $core_flops {
    if {[string match *sync_first_q* $name]} continue
    set other [$block findInst [db_name $name]]
    lassign [centre $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  set sink [scan_successor [[$best findITerm Q] getNet]]
  if {$sink eq "NULL"} {
    utl::error FLW 969 "no scan successor after [$best getName]"
  }
  # the link to the new flop gets a buffer of its own, so hold repair can reach it without
  # touching the released net
  set link [$sink getNet]
  $sink disconnect
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] "${prefix}scan_link_$scan_links"]
  lassign [centre $inst] x y
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  connect $buffer A $link
  set buffered [new_net $block "${prefix}scan_link_${scan_links}_net"]
  connect $buffer X $buffered
  connect $inst SCD $buffered
  incr scan_links
  $sink connect [[$inst findITerm Q] getNet]
  touch [[$inst findITerm Q] getNet]
  puts $::log "scan\t[$inst getName]\tafter [$best getName]\tbefore [[$sink getInst] getName]"
}

close $::log

# wires of every touched net go, and the router lays them again
set rerouted 0
foreach name [dict keys $::touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
utl::info FLW 971 "$rerouted nets to route again"

# setup and hold repair on the patch alone: every released cell and every net outside the patch
# is left as it is
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
proc patch_cells {block released} {
  lmap inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} continue
    set inst
  }
}
set patch_nets [dict create]
foreach inst [patch_cells $block $released] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set released_pins 0
    foreach other [$net getITerms] {
      if {[dict exists $released [[$other getInst] getName]]} {
        incr released_pins
      }
    }
    if {!$released_pins} {
      dict set patch_nets [$net getName] 1
    }
  }
}
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_cells [lmap inst [patch_cells $block $released] {$inst getName}]]
unset_dont_touch [get_nets [dict keys $patch_nets]]
utl::info FLW 972 "repair may change [llength [patch_cells $block $released]] cells and [dict size $patch_nets] nets"

global_route -start_incremental
lock_released $block $released
repair_design
repair_timing -setup -setup_margin $::env(CFR_ECO_SETUP_MARGIN) -sequence "unbuffer,sizeup,swap,buffer" -repair_tns 100
repair_timing -hold -hold_margin $::env(CFR_ECO_HOLD_MARGIN)
released_moved $block $released_places "repair"
legalize $block $released
released_moved $block $released_places "legalizing the repair"
foreach inst [patch_cells $block $released] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
orfs_write_db $::env(RESULTS_DIR)/5_1_eco_grt.odb

# detailed route of the nets without wires, then antennas as in the flow
set_thread_count $::env(NUM_CORES)
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  utl::error FLW 973 "the patch left nets unrouted"
}
released_moved $block $released_places "detailed routing"
orfs_write_db $::env(RESULTS_DIR)/5_2_eco_route.odb

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
