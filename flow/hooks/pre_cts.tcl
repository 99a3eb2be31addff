# SRAM clock pins leave the tree

# The tree builder puts SRAMs on a macro tree of their own, clocked well
# before the registers, and hold repair then buffers every SRAM input. Their
# clock pins are taken off here and join the register tree's nearest leaf
# net after it is built (post_cts.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeram* [$master getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend ::sram_clock_pins [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "pre_cts: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"
