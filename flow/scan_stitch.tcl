set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock port behind a clock pin, through buffers and clock gates
proc clock_port {net} {
  while {![llength [$net getBTerms]]} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  [lindex [$net getBTerms] 0] getName
}

# scan flops by clock, with the second stage of every synchronizer set aside
set flops [dict create clk_core {} clk_cfg {}]
set second_stages [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $clock]} {
    utl::error FLW 940 "flop [$inst getName] is clocked from '$clock'"
  }
  if {[string match *sync_second_q* [$inst getName]]} {
    dict set second_stages [$inst getName] $inst
    continue
  }
  set location [$inst getLocation]
  dict lappend flops $clock [list $inst [expr {[lindex $location 0] / $dbu}] [expr {[lindex $location 1] / $dbu}]]
}

# nearest-neighbour walk from the southmost flop, so that links stay short and cross no macro
# while flops remain on its near side
proc walk {entries} {
  set remaining [lsort -real -index 2 $entries]
  lassign [lindex $remaining 0] inst x y
  set remaining [lrange $remaining 1 end]
  set order [list $inst]
  while {[llength $remaining]} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach entry $remaining {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $remaining $best] inst x y
    set remaining [lreplace $remaining $best $best]
    lappend order $inst
  }
  return $order
}

# each synchronizer's second stage follows its first, so a first stage feeds nothing else
proc with_second_stages {order second_stages} {
  set result {}
  foreach inst $order {
    lappend result $inst
    if {[string match *sync_first_q* [$inst getName]]} {
      set name [string map {sync_first_q sync_second_q} [$inst getName]]
      if {![dict exists $second_stages $name]} {
        utl::error FLW 941 "synchronizer stage [$inst getName] has no second stage $name"
      }
      lappend result [dict get $second_stages $name]
    }
  }
  return $result
}

# fifteen clk_core chains in strips of equal count from west to east, and one clk_cfg chain
set core_flops [lsort -real -index 1 [dict get $flops clk_core]]
set chains {}
for {set index 0} {$index < 15} {incr index} {
  set first [expr {round(double([llength $core_flops]) * $index / 15)}]
  set last [expr {round(double([llength $core_flops]) * ($index + 1) / 15) - 1}]
  lappend chains [with_second_stages [walk [lrange $core_flops $first $last]] $second_stages]
}
lappend chains [with_second_stages [walk [dict get $flops clk_cfg]] $second_stages]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# a link longer than this gets a buffer beside its driver, which keeps the wire off the functional
# output of the flop
set ::longest_link 100.0
set ::buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set buffers 0
proc centre {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc link {net from to connect} {
  upvar buffers buffers
  if {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1]) > $::longest_link} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    # a net never takes the name of a cell, which a netlist could not declare
    set buffer [odb::dbInst_create $block $::buffer_master "scan_link_$buffers"]
    $buffer setLocation [expr {round([lindex $from 0] * $dbu)}] [expr {round([lindex $from 1] * $dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_link_${buffers}_net"]
    [$buffer findITerm X] connect $net
    incr buffers
  }
  {*}$connect $net
}

# stitch, replacing the tie cells that held the scan outputs low
set order_file [open $::env(CFR_SCAN_CHAINS) w]
puts $order_file "chain\tposition\tclock\tflop"
set chain_index 0
foreach chain $chains {
  set clock [expr {$chain_index == 15 ? "clk_cfg" : "clk_core"}]
  set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $previous
  }
  set from [centre [$scan_in getBBox]]
  set position 0
  foreach inst $chain {
    set scan_data [$inst findITerm SCD]
    link $previous $from [centre [$scan_data getBBox]] [list $scan_data connect]
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
    set from [centre [$output getBBox]]
    puts $order_file "$chain_index\t$position\t$clock\t[$inst getName]"
    incr position
  }

  set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL"} {
    set drivers [$tie_net getITerms]
    if {[llength $drivers] != 1 || [[[lindex $drivers 0] getInst] getMaster] ne [[ord::get_db] findMaster sg13g2_tielo]} {
      utl::error FLW 943 "scan_out\[$chain_index\] was driven by more than its tie cell"
    }
    odb::dbInst_destroy [[lindex $drivers 0] getInst]
    odb::dbNet_destroy $tie_net
  }
  link $previous $from [centre [$scan_out getBBox]] [list $scan_out connect]

  # the netlist writer declares a net that drives an output port only under the port's own name
  set out_net [$scan_out getNet]
  if {[$out_net getName] ne [$scan_out getName]} {
    $out_net rename [$scan_out getName]
  }
  utl::info FLW 942 "chain $chain_index on $clock: [llength $chain] flops"
  incr chain_index
}
close $order_file
global_connect
utl::info FLW 944 "$buffers scan links longer than $::longest_link um buffered"
