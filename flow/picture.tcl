# Boxes of a placed database for flow/picture.py: die, cells, macros, blockages and pins, in microns
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_BOXES) w]

proc emit {out kind box dbu} {
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]]
}

emit $out die [$block getDieArea] $dbu
foreach inst [$block getInsts] {
  emit $out [expr {[[$inst getMaster] isBlock] ? "macros" : "cells"}] [$inst getBBox] $dbu
}
foreach blockage [$block getBlockages] {
  emit $out blockages [$blockage getBBox] $dbu
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    emit $out pins [$bpin getBBox] $dbu
  }
}
close $out
