# Boxes for the late ECO's picture (flow/eco/picture.py): the die, the
# SRAMs, the cells that stayed, the new cells, and the removed cells at
# their frozen places. Each line: KIND XMIN YMIN XMAX YMAX in um.
#
#   openroad -no_init -exit flow/eco/picture_boxes.tcl
#
# Environment: ECO_DB (the ECO's routed database), ECO_FROZEN (the frozen
# one), ECO_NEW (a file of the new cells' names), ECO_REMOVED (a file of
# the removed cells' names), ECO_BOXES (the output). A name that is in
# neither database stops the script.
proc names {path} {
  set handle [open $path]
  set list [lsearch -all -inline -not [split [read $handle] \n] {}]
  close $handle
  return $list
}
proc box {out kind inst} {
  set b [$inst getBBox]
  set units [[$inst getBlock] getDbUnitsPerMicron]
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$b xMin] / double($units)}] [expr {[$b yMin] / double($units)}] \
    [expr {[$b xMax] / double($units)}] [expr {[$b yMax] / double($units)}]]
}
set out [open $::env(ECO_BOXES) w]
read_db $::env(ECO_FROZEN)
set frozen [ord::get_db_block]
set removed 0
foreach name [names $::env(ECO_REMOVED)] {
  set inst [$frozen findInst $name]
  if {$inst eq "NULL"} { puts "picture_boxes: no cell $name in the frozen database"; exit 1 }
  box $out removed $inst
  incr removed
}
set db [odb::dbDatabase_create]
odb::read_db $db $::env(ECO_DB)
set block [[$db getChip] getBlock]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
puts $out [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] \
  [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]
set new [dict create]
foreach name [names $::env(ECO_NEW)] { dict set new $name 1 }
set added 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    box $out macros $inst
  } elseif {[dict exists $new [$inst getName]]} {
    box $out new $inst
    incr added
  } elseif {![$master isFiller] && [$master getType] ne "CORE_SPACER"} {
    box $out cells $inst
  }
}
close $out
if {$added != [dict size $new]} { puts "picture_boxes: $added of [dict size $new] new cells found"; exit 1 }
puts "picture_boxes: $added new cells, $removed removed"
puts "picture_boxes: done"
