source flow/scan_stitch.tcl

# spare gates for metal-only fixes: one group at each point of a grid over the core, away from the
# macros, each group with its inputs on tie-low cells and every part kept from repair and removal
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign $::env(CFR_SPARE_GRID) columns rows
set group_cells $::env(CFR_SPARE_CELLS)
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set tie_fanout 8
set macro_keepout [expr {int(30 * $dbu)}]

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $macro_keepout}] [expr {[$box yMin] - $macro_keepout}] \
      [expr {[$box xMax] + $macro_keepout}] [expr {[$box yMax] + $macro_keepout}]]
  }
}

proc in_macro {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# points at the centres of equal cells of the grid
set width [expr {[$core xMax] - [$core xMin]}]
set height [expr {[$core yMax] - [$core yMin]}]
set groups 0
set kept_insts {}
set kept_nets {}
set spares 0
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {[$core xMin] + int(($column + 0.5) * $width / $columns)}]
    set y [expr {[$core yMin] + int(($row + 0.5) * $height / $rows)}]
    if {[in_macro $x $y $macro_boxes]} {
      utl::info FLW 960 "spare group ${column}_${row} falls on a macro and is left out"
      continue
    }

    set tie_net NULL
    set tie_loads $tie_fanout
    set ties 0
    set index 0
    foreach master_name $group_cells {
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} {
        utl::error FLW 961 "spare cell $master_name is not in the library"
      }
      set inst [odb::dbInst_create $block $master spare_${column}_${row}_$index]
      $inst setLocation [expr {$x + $index * int(4 * $dbu)}] $y
      $inst setPlacementStatus PLACED
      lappend kept_insts $inst
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
        if {$tie_loads == $tie_fanout} {
          set tie [odb::dbInst_create $block $tie_master spare_tie_${column}_${row}_$ties]
          $tie setLocation [expr {$x - ($ties + 1) * int(4 * $dbu)}] $y
          $tie setPlacementStatus PLACED
          lappend kept_insts $tie
          set tie_net [odb::dbNet_create $block spare_low_${column}_${row}_$ties]
          [$tie findITerm L_LO] connect $tie_net
          lappend kept_nets $tie_net
          set tie_loads 0
          incr ties
        }
        [$inst findITerm [$mterm getName]] connect $tie_net
        incr tie_loads
      }
      incr index
      incr spares
    }
    incr groups
  }
}

# supplies first, since a kept instance takes no new connection
global_connect
foreach object [concat $kept_insts $kept_nets] {
  $object setDoNotTouch 1
}
utl::info FLW 962 "$spares spare cells in $groups groups"
