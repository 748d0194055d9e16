# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers that feed them. Their clock pins leave the clock net
# here and join the register tree once it is built (post_cts.tcl).
set block [ord::get_db_block]
set ::part_sram_clocks {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  set iterm [$inst findITerm clk]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    utl::error FLW 950 "Macro [$inst getName] has no clock net on clk"
  }
  lappend ::part_sram_clocks [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
if { [llength $::part_sram_clocks] != 9 } {
  utl::error FLW 951 "Expected 9 SRAM clock pins, found [llength $::part_sram_clocks]"
}
utl::info FLW 952 "Took [llength $::part_sram_clocks] SRAM clock pins off the clock net"
