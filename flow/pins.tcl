# port bits in index order
proc bits {pattern} {
  set names [lmap bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} continue
    set name
  }]
  lsort -command {apply {{a b} {
    expr {[regsub {.*\[(\d+)\]$} $a {\1}] - [regsub {.*\[(\d+)\]$} $b {\1}]}
  }}} $names
}

# one run of pins along an edge, centred on a point, from west to east or from south to north
proc place_run {edge centre pitch pins} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set top [expr {double([[$block getDieArea] yMax]) / $dbu}]
  set right [expr {double([[$block getDieArea] xMax]) / $dbu}]
  set along [expr {$centre - $pitch * ([llength $pins] - 1) / 2.0}]
  foreach pin $pins {
    switch $edge {
      west { set layer Metal3; set location [list 0 $along] }
      east { set layer Metal3; set location [list $right $along] }
      south { set layer Metal2; set location [list $along 0] }
      north { set layer Metal2; set location [list $along $top] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    set along [expr {$along + $pitch}]
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set middle_x [expr {double([[$block getDieArea] xMax]) / $dbu / 2}]
set middle_y [expr {double([[$block getDieArea] yMax]) / $dbu / 2}]

# sample stream in on the west, out on the east, at mid-height
place_run west $middle_y 2.52 [concat [bits s_axis_tdata*] s_axis_tvalid]
place_run east $middle_y 2.52 [concat [bits m_axis_tdata*] m_axis_tvalid]

# clocks, resets, strobe and control port on the north, in the gap between the north macros
set north [concat [bits cfg_addr*] [bits cfg_wdata*] cfg_we cfg_req rst_cfg_n clk_cfg \
  clk_core rst_core_n win_strobe cfg_ack cfg_err [bits cfg_rdata*]]
place_run north $middle_x 0.96 $north

# test pins on the south, in the gap between the south macros
place_run south $middle_x 0.96 [concat [bits scan_in*] test_mode scan_en [bits scan_out*]]

foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    utl::error FLW 920 "port [$bterm getName] has no place on the die edge"
  }
}
