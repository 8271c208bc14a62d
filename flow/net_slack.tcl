define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(CFR_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(CFR_SPEF)

# worst setup slack through the driver of every net, with the driver's place, for the patch search
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(CFR_REPORT) w]
puts $report "net\tslack_ns\tmaster\tx_um\ty_um"
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set slack [get_property [get_pins [$iterm getName]] slack_max]
    if {$slack eq "" || $slack eq "INF"} continue
    set box [$inst getBBox]
    puts $report [format "%s\t%.3f\t%s\t%.1f\t%.1f" [[$iterm getNet] getName] $slack [[$inst getMaster] getName] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
close $report
