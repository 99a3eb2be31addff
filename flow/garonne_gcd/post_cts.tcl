# Top after the tree: the common hook, then a clock buffer of its own for
# each stash SRAM
#
# The common hook hangs each SRAM's clock pin on the nearest register leaf.
# At the top both stash SRAMs joined one leaf of 24 read-merge registers
# spread over 73 um of the north band, and the clock slew at those registers
# reached 354 ps at the typical corner (60 ps allowed). Here each SRAM's pin
# moves to a new BUFx12 beside the macro, driven from the same net as that
# leaf's buffer, so that it keeps the leaf's insertion delay and the leaf
# keeps its load. Timing is then repaired again for the changed clock pins.
source [file join $::env(FLOW_DIR) hooks post_cts.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach entry $::sram_clock_pins {
  set iterm [lindex $entry 0]
  set sram [$iterm getInst]
  set leaf [$iterm getNet]
  set leaf_buffer ""
  foreach other [$leaf getITerms] {
    if {[$other isOutputSignal]} {
      set leaf_buffer [$other getInst]
    }
  }
  if {$leaf_buffer eq "" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
    error "post_cts: the leaf net [$leaf getName] of [$sram getName] has no buffer driving it"
  }
  set trunk [[$leaf_buffer findITerm A] getNet]

  set name [regsub -all {[^A-Za-z0-9]} [$sram getName] _]
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_sram_$name"]
  set net [odb::dbNet_create $block "clknet_sram_$name"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $trunk
  [$buffer findITerm Y] connect $net
  $iterm disconnect
  $iterm connect $net

  # Beside the macro on its pin side, for detailed placement to legalize
  set macro [$sram getBBox]
  set pin [$iterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  if {$pin_x - [$macro xMin] < [$macro xMax] - $pin_x} {
    set x [expr {[$macro xMin] - 2 * $dbu - [$buffer_master getWidth]}]
  } else {
    set x [expr {[$macro xMax] + 2 * $dbu}]
  }
  $buffer setLocation $x [$pin yMin]
  $buffer setPlacementStatus PLACED
  puts "post_cts: [$sram getName] clocked by [$buffer getName] from [$trunk getName]"
}

estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 30
detailed_placement
check_placement -verbose
