set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 3.78
set site_width 0.48

# area entering placement
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  # the flow strips synthesis buffers right after this step
  if {[get_property [lindex [get_lib_cells [$master getName]] 0] is_buffer] && ![$inst isDoNotTouch]} continue
  set cell_area [expr {$cell_area + $area}]
  set twin [[ord::get_db] findMaster [regsub {^sg13g2_(dfrbpq?_[12])$} [$master getName] {sg13g2_s\1}]]
  if {$twin ne "NULL" && $twin ne $master} {
    set scan_area [expr {$scan_area + (double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu) - $area}]
  }
}

# widest macro row: each half holds its edge row of kernel SRAMs, or its delay SRAM with a fifth
# kernel SRAM on the centre line, and the middle keeps a gap for the control and test pins
set db [ord::get_db]
set kernel [$db findMaster $::env(KERNEL_SRAM)]
set delay [$db findMaster $::env(DELAY_SRAM)]
set kernel_width [expr {double([$kernel getWidth]) / $dbu}]
set delay_width [expr {double([$delay getWidth]) / $dbu}]
set cpgs [expr {[llength [lmap inst [$block getInsts] { if {[$inst getMaster] ne $kernel} continue; set inst }]] / 2}]
set channel $::env(CFR_CHANNEL)
set edge_row [expr {(min($cpgs, 4) + 1) / 2}]
set row_width [expr {2 * ($edge_row * $kernel_width + ($edge_row - 1) * $channel) + $::env(CFR_PIN_GAP)}]
set centre_width [expr {2 * ($delay_width + ($cpgs > 4 ? $channel + $kernel_width : 0)) + 3 * $channel}]

# outline at the start utilization, long side west-east, and no narrower than the macro rows
set core_area [expr {($cell_area + $scan_area + $macro_area) / ($::env(CFR_START_UTILIZATION) / 100.0)}]
set core_width [expr {max(sqrt($core_area * $::env(CFR_ASPECT_RATIO)), $row_width, $centre_width)}]
set core_height [expr {floor($core_area / $core_width / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]

# from RTL freeze on the outline stays as frozen, and the utilization follows the netlist
if {[info exists ::env(CFR_FROZEN_CORE)]} {
  lassign $::env(CFR_FROZEN_CORE) core_width core_height
  utl::info FLW 903 [format "frozen core, starting utilization %.1f%%" \
    [expr {100.0 * ($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]]
}
set margin_x [expr {ceil($::env(CFR_CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CFR_CORE_MARGIN) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set die_mm2 [expr {$die_width * $die_height / 1e6}]
utl::info FLW 901 [format "cells %.0f um2 with %.0f um2 of scan, macros %.0f um2, core %.2f x %.2f um (%.2f:1), die %.3f mm2" \
  [expr {$cell_area + $scan_area}] $scan_area $macro_area $core_width $core_height \
  [expr {$core_width / $core_height}] $die_mm2]
if {$die_mm2 > $::env(CFR_MAX_DIE_MM2)} {
  utl::error FLW 902 [format "die of %.3f mm2 exceeds %s mm2" $die_mm2 $::env(CFR_MAX_DIE_MM2)]
}

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
