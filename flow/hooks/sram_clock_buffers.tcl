# Each SRAM clock pin gets a BUFx12 of its own beside the macro
#
# The common hook hangs each SRAM's clock pin on the nearest register leaf.
# Leaves are cut to 30 um before that, so the SRAM pins made them wide
# again: at the top both stash SRAMs joined one leaf of 24 read-merge
# registers over 73 um (354 ps of clock slew at TT), and in the row
# partition the three SRAMs joined one leaf that spanned 70 x 68 um
# (74 ps). Here each SRAM's pin moves to a new buffer beside the macro,
# driven from the same net as that leaf's buffer, so that it keeps the
# leaf's insertion delay and the leaf keeps only its registers.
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

