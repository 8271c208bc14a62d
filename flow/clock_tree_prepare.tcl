# the SRAM clock pins leave the clock net while the register tree is built, and join it again
# higher up in the tree afterwards, so that the late read data gains time at its capture flops
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    lappend ::sram_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
utl::info FLW 950 "[llength $::sram_clock_pins] SRAM clock pins held back from the tree"
