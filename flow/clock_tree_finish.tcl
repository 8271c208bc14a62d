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
  set branches [tree_above $capture]
  set chosen [lindex $branches end]
  foreach branch $branches {
    if {[lindex $branch 0] >= $lead} {
      set chosen $branch
      break
    }
  }

  set name [string map {\\ "" [ _ ] _ . _} [$sram getName]]_clock
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set pin_box [[lindex $clock_pins 0] getBBox]
  $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [lindex $chosen 1]
  set net [odb::dbNet_create $block $name]
  [$buffer findITerm X] connect $net
  foreach iterm $clock_pins {
    $iterm connect $net
  }
  utl::info FLW 952 "[$sram getName] clocked from [[lindex $chosen 1] getName], [lindex $chosen 0] levels above its capture flops"
}
global_connect

# port budgets against the built tree, then repair and legalize
set ::clock_tree_built 1
read_sdc $::env(CFR_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
