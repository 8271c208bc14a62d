# one corner per session, so that each timing model carries its own corner's delays
foreach lib $::env(CFR_VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(CFR_DB)

# the stand-alone constraints of this corner, less the driving cells, because the chip times its own
# drivers and a driving cell on a clock port would be counted into every arc of the model
set constraints [open $::env(CFR_VIEW_SDC)]
foreach line [split [read $constraints] \n] {
  if {![string match set_driving_cell* $line]} {
    uplevel #0 $line
  }
}
close $constraints

read_spef $::env(CFR_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name cfr_$::env(CFR_VIEW_CORNER) $::env(CFR_VIEW_DIR)/cfr_$::env(CFR_VIEW_CORNER).lib
if {$::env(CFR_VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(CFR_VIEW_DIR)/cfr.lef
}
