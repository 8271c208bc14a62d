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

# early timing reads the wire from each clock port to its root buffers without resistance, because the model's
# clock pin is one lumped load that already slows the chip's driver by that wire. Counted again, its delay would put
# the clock late at the port registers (12 ps over the 0.8 mm run to the clk_core root).
set entry [file tempfile entry_spef]
puts $entry [join [list {*SPEF "ieee 1481-1999"} "*DESIGN \"[current_design]\"" {*DATE ""} {*VENDOR ""} {*PROGRAM ""} \
  {*VERSION ""} {*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"} {*DIVIDER /} {*DELIMITER :} {*BUS_DELIMITER []} \
  {*T_UNIT 1 NS} {*C_UNIT 1 PF} {*R_UNIT 1 OHM} {*L_UNIT 1 HENRY} {}] \n]
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set name [get_full_name $port]
    with_output_to_variable report { report_net -digits 8 $name }
    if {![regexp {Wire capacitance: ([0-9.]+)} $report -> wire]} {
      error "no extracted wire on the clock port $name"
    }
    set loads {}
    foreach pin [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
      set instance [regsub -all {[^A-Za-z0-9_]} [get_full_name [get_cells -of_objects $pin]] {\\&}]
      lappend loads $instance:[get_property $pin lib_pin_name]
    }

    puts $entry "*D_NET $name $wire\n*CONN\n*P $name I"
    foreach load $loads {
      puts $entry "*I $load I"
    }
    puts $entry "*CAP\n1 $name $wire\n*RES"
    set resistor 0
    foreach load $loads {
      puts $entry "[incr resistor] $name $load 0"
    }
    puts $entry "*END\n"
  }
}
close $entry
read_spef -min $entry_spef
file delete $entry_spef

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set model $::env(CFR_LEVEL)_$::env(CFR_VIEW_CORNER)
write_timing_model -library_name $model $::env(CFR_VIEW_DIR)/$model.lib
if {$::env(CFR_VIEW_CORNER) ne "slow"} { exit }

write_abstract_lef -bloat_occupied_layers $::env(CFR_VIEW_DIR)/$::env(CFR_LEVEL).lef

# netlist
# the flow's netlist leaves out the antenna diodes, while the SPEF loads their pins, so a layout with
# diodes gets its netlist written again, with them and without the fill and other pinless cells
set diodes 0
foreach instance [[ord::get_db_block] getInsts] {
  if {[[$instance getMaster] getType] eq "CORE_ANTENNACELL"} { incr diodes }
}
set netlist $::env(CFR_VIEW_DIR)/$::env(CFR_LEVEL).v
if {!$diodes} {
  file copy -force $::env(CFR_NETLIST) $netlist
  exit
}

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    set signals [lsearch -all -not -regexp [lmap term [$master getMTerms] { $term getSigType }] {^(POWER|GROUND)$}]
    if {$type eq "CORE_ANTENNACELL"} continue
    if {![llength $signals] || [regexp {^(COVER|RING|PAD_SPACER|CORE_FEEDTHROUGH|CORE_SPACER|CORE_WELLTAP|ENDCAP)} $type]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $netlist
puts "netlist: $diodes antenna diodes kept, [llength $physical] pinless or physical-only masters left out"
