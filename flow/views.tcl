# one corner per session, so that each timing model carries its own corner's delays
foreach lib $::env(CFR_VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(CFR_DB)
read_sdc $::env(CFR_SDC)

# the chip's own drivers are timed at the chip, so the ports are taken as ideally driven
set_drive 0 [all_inputs]

read_spef $::env(CFR_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name cfr_$::env(CFR_VIEW_CORNER) $::env(CFR_VIEW_DIR)/cfr_$::env(CFR_VIEW_CORNER).lib
if {$::env(CFR_VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(CFR_VIEW_DIR)/cfr.lef
}
