set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# capacity that pin access takes from the global router, which routes from cell to cell and sees no
# pin stubs: the share of each layer covered by wires shorter than a row, 99th percentile over the
# global router's cells in a detailed route (scripts/pin_access.py, runs/global_route_clean.rst);
# it is cut only over the rows, since channels and macros hold no cell pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spans [list [$box xMin] [$box xMax]] [$box yMin] [$box yMax]
}
set pin_access {Metal2 0.30 Metal3 0.20 Metal4 0.10 Metal5 0.10}
dict for {span heights} $spans {
  lassign $span left right
  set bottom ""
  foreach {low high} [lsort -integer -stride 2 $heights] {
    if {$bottom ne "" && $low != $top} {
      lappend areas [list $left $bottom $right $top]
      set bottom ""
    }
    if {$bottom eq ""} {
      set bottom $low
    }
    set top $high
  }
  lappend areas [list $left $bottom $right $top]
}
foreach area $areas {
  set microns [lmap value $area {expr {double($value) / $dbu}}]
  dict for {layer share} $pin_access {
    set_global_routing_region_adjustment $microns -layer $layer -adjustment $share
  }
}
utl::info FLW 940 "pin-access capacity cut over [llength $areas] row areas"
