# SRAM CLOCK PINS
# The tree builder puts every macro on one tree of its own, clocked well before the registers
# that talk to it, and hold repair then buffers the SRAM pin walls. The clock pins are taken off
# here and hung on the register tree in flow/cts_done.tcl.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::sram_clocks [list $iterm $net]
    $iterm disconnect
  }
}
if {[llength $::sram_clocks] != 14} {
  utl::error FLW 951 "took [llength $::sram_clocks] SRAM clock pins off the tree, expected 14"
}
utl::info FLW 952 "[llength $::sram_clocks] SRAM clock pins off the tree until it is built"
