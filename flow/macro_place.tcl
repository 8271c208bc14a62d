set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set middle [expr {($core_left + $core_right) / 2}]
set centre_line [expr {($core_bottom + $core_top) / 2}]
set channel $::env(CFR_CHANNEL)
set mouth 20.0

# kernel and delay SRAMs by stage and CPG
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq $::env(KERNEL_SRAM) && [regexp {u_stage(\d+)\W.*g_cpg\D*(\d+)} $name -> stage cpg]} {
    dict set kernels $stage $cpg $inst
  } elseif {$master eq $::env(DELAY_SRAM) && [regexp {u_stage(\d+)\W} $name -> stage]} {
    dict set delays $stage $inst
  } elseif {[$inst isBlock]} {
    utl::error FLW 930 "macro $name ($master) has no place in the floorplan"
  }
}
set cpgs [dict size [dict get $kernels 1]]
if {[dict size $kernels] != 2 || [dict size $delays] != 2 || [dict size [dict get $kernels 2]] != $cpgs} {
  utl::error FLW 931 "expected two stages of equal CPG count, each with one delay SRAM"
}

# CPGs 0 and 1 go south, 2 and 3 north and a fifth beside the delay SRAM; with three, two go north
set south_count [expr {min($cpgs, 4) / 2}]
set rows [dict create south [lrange [lsort -integer [dict keys [dict get $kernels 1]]] 0 $south_count-1] \
  north [lrange [lsort -integer [dict keys [dict get $kernels 1]]] $south_count 3]]
set centred [lrange [lsort -integer [dict keys [dict get $kernels 1]]] 4 end]

proc microns_to_grid {value} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {round($value * $dbu / 5) * 5}
}

# fixed place and orientation
proc put {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation [microns_to_grid $x] [microns_to_grid $y]
  $inst setPlacementStatus FIRM
}

# edge rows, stage 1 from the west edge and stage 2 to the east edge
set width [expr {double([[[dict get $kernels 1 0] getMaster] getWidth]) / $dbu}]
set height [expr {double([[[dict get $kernels 1 0] getMaster] getHeight]) / $dbu}]
foreach {row orientation} {south MX north R0} {
  set members [dict get $rows $row]
  set count [llength $members]
  set y [expr {$row eq "south" ? $core_bottom : $core_top - $height}]
  set mouth_y [expr {$row eq "south" ? [list $core_bottom [expr {$core_bottom + $height + $mouth}]] \
    : [list [expr {$core_top - $height - $mouth}] $core_top]}]
  set gap [expr {$core_right - $core_left - 2 * ($count * $width + ($count - 1) * $channel)}]
  if {$gap < $channel} {
    utl::error FLW 932 [format "the %s row leaves %.1f um between the stages, less than a channel" $row $gap]
  }
  set position 0
  foreach index $members {
    set west [expr {$core_left + $position * ($width + $channel)}]
    set east [expr {$core_right - ($count - $position) * $width - ($count - 1 - $position) * $channel}]
    put [dict get $kernels 1 $index] $west $y $orientation
    put [dict get $kernels 2 $index] $east $y $orientation
    # channel and its mouth stay free of logic during global placement
    if {$position > 0} {
      foreach x [list [expr {$west - $channel}] [expr {$east - $channel}]] {
        create_blockage -region [list $x [lindex $mouth_y 0] [expr {$x + $channel}] [lindex $mouth_y 1]] -soft
      }
    }
    incr position
  }
}

# delay SRAM on the centre line of its half, with a fifth kernel SRAM standing beside it, turned
# so that its pins face east; lying down, the two SRAMs walled off all but 200 um of the centre
# line from the vertical routes between the north and south halves
foreach stage {1 2} half_centre [list [expr {($core_left + $middle) / 2}] [expr {($middle + $core_right) / 2}]] {
  set delay [dict get $delays $stage]
  set delay_width [expr {double([[$delay getMaster] getWidth]) / $dbu}]
  set delay_height [expr {double([[$delay getMaster] getHeight]) / $dbu}]
  set span [expr {$delay_width + [llength $centred] * ($channel + $height)}]
  set x [expr {$half_centre - $span / 2}]
  set y [expr {$centre_line - $delay_height / 2}]
  put $delay $x $y R0
  set x [expr {$x + $delay_width}]
  foreach index $centred {
    set x [expr {$x + $channel}]
    put [dict get $kernels $stage $index] $x [expr {$centre_line - $width / 2}] R90
    create_blockage -region [list [expr {$x - $channel}] [expr {$y - $mouth}] $x [expr {$y + $delay_height + $mouth}]] -soft
    set x [expr {$x + $height}]
  }
}

# halos: rows end half a channel beside each macro, which empties the channels, and two rows
# above and below it, which leaves the router room to reach the pins; capture flops take the next rows
# a row piece narrower than a strap pitch and pair can miss the TopMetal1 straps of one supply net,
# so it goes too
cut_rows -halo_width_x [expr {$channel / 2}] -halo_width_y 7.56 -row_min_width [expr {$::env(CFR_STRAP_PITCH) + 12.0}]

# the flops that capture each macro's read data stay in a band just beyond its pin edge, in the
# stretch of the band facing their own pin, because the read data arrives late in the cycle
set band 24.0
set stretch 60.0
set macro_index 0
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set turned [expr {$orient eq "R90"}]
  set edge [expr {$orient eq "MX" ? [$box yMax] : ($turned ? [$box xMax] : [$box yMin])}]
  # a turned SRAM's pin edge keeps the side halo of half a channel, so its band begins beyond that
  set reach [expr {$turned ? $channel / 2 + $band : $band}]
  set depth [expr {round($reach * $dbu) * ($orient eq "R0" ? -1 : 1)}]
  set capture [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
    if {$turned} {
      set along [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2 - [$box yMin]}]
    } else {
      set along [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2 - [$box xMin]}]
    }
    set part [expr {int($along / ($stretch * $dbu))}]
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {[[$load getMTerm] getName] eq "D" && [regexp {^sg13g2_s?dfrbp} [[$flop getMaster] getName]]} {
        dict lappend capture $part $flop
      }
    }
  }
  dict for {part flops} $capture {
    set region [odb::dbRegion_create $block "capture_${macro_index}_$part"]
    $region setRegionType INCLUSIVE
    if {$turned} {
      set low [expr {[$box yMin] + round($part * $stretch * $dbu)}]
      set high [expr {min([$box yMax], $low + round($stretch * $dbu))}]
      odb::dbBox_create $region [expr {min($edge, $edge + $depth)}] $low [expr {max($edge, $edge + $depth)}] $high
    } else {
      set left [expr {[$box xMin] + round($part * $stretch * $dbu)}]
      set right [expr {min([$box xMax], $left + round($stretch * $dbu))}]
      odb::dbBox_create $region $left [expr {min($edge, $edge + $depth)}] $right [expr {max($edge, $edge + $depth)}]
    }
    foreach flop $flops {
      $region addInst $flop
    }
  }
  incr macro_index
}
