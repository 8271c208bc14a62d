set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ungated nets of the tree above a clock pin, with the cell levels below each, in true polarity only
proc tree_above {iterm} {
  set found {}
  set net [$iterm getNet]
  set levels 0
  set inverted 0
  while {$net ne "NULL"} {
    if {!$inverted} {
      lappend found [list $levels $net]
    }
    if {[llength [$net getBTerms]]} break
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} break
    incr levels
    if {[$driver findITerm CLK] ne "NULL"} {
      set found {}
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    if {[string match sg13g2_inv* [[$driver getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return $found
}

# each SRAM clock joins the tree some levels above the flops that capture its read data,
# through a buffer of its own at the clock pin
set lead $::env(CFR_SRAM_CLOCK_LEAD)
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set pins_by_sram [dict create]
foreach entry $::sram_clock_pins {
  dict lappend pins_by_sram [[lindex $entry 0] getInst] [lindex $entry 0]
}
dict for {sram clock_pins} $pins_by_sram {
  set capture ""
  foreach iterm [$sram getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm CLK] ne "NULL"} {
        set capture [[$load getInst] findITerm CLK]
        break
      }
    }
    if {$capture ne ""} break
  }
  if {$capture eq ""} {
    utl::error FLW 951 "no flop captures the read data of [$sram getName]"
  }
  # the net must keep room for one more load under the fanout limit of 8, its driver counted
  set chosen ""
  foreach branch [tree_above $capture] {
    if {[lindex $branch 0] >= $lead && [llength [[lindex $branch 1] getITerms]] <= 8} {
      set chosen $branch
      break
    }
  }
  if {$chosen eq ""} {
    utl::error FLW 954 "no tree net above the capture flops of [$sram getName] has room for its clock"
  }

  set name [string map {\\ "" [ _ ] _ . _} [$sram getName]]_clock
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set pin_box [[lindex $clock_pins 0] getBBox]
  $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [lindex $chosen 1]
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm X] connect $net
  foreach iterm $clock_pins {
    $iterm connect $net
  }
  utl::info FLW 952 "[$sram getName] clocked from [[lindex $chosen 1] getName], [lindex $chosen 0] levels above its capture flops"
}
# loads of a net moved behind a new cell placed at the centre of those loads
proc drive_through {net loads master name} {
  set block [ord::get_db_block]
  set x 0
  set y 0
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set cell [odb::dbInst_create $block $master $name]
  $cell setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  $cell setPlacementStatus PLACED
  set branch [odb::dbNet_create $block ${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $branch
  }
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $branch
}

# the clock pins drive at most 8 loads, the Liberty fanout limit, so a root with more loads is
# split into groups of neighbours, each behind its own buffer
set root_master [[ord::get_db] findMaster sg13g2_buf_8]
foreach port {clk_core clk_cfg} {
  set net [[$block findBTerm $port] getNet]
  set loads [lsort -command {apply {{a b} {
    expr {[[[$a getInst] getBBox] xMin] - [[[$b getInst] getBBox] xMin]}
  }}} [$net getITerms]]
  if {[llength $loads] <= 8} continue
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    drive_through $net $members $root_master ${port}_root_$group
  }
  utl::info FLW 953 "$port root split into $groups buffers of at most $size loads"
}

# a scan input reaches its first flop with no logic between, and the tester may change it right
# after the clock edge, so each scan input passes a delay cell to keep hold at the fast corner
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {![llength $loads]} continue
  set name [string map {\[ _ \] ""} [$bterm getName]]_hold
  drive_through $net $loads $delay_master $name
}
global_connect

# port budgets against the built tree, then repair and legalize
set ::clock_tree_built 1
read_sdc $::env(CFR_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
