# Macro placement helpers, in microns from the core's lower left corner

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc core_box {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  return [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / double($dbu)}}]
}

proc macro_size {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc hard_blockage {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  odb::dbBlockage_create $block {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
}

proc partial_blockage {x1 y1 x2 y2 density} {
  [hard_blockage $x1 $y1 $x2 $y2] setMaxDensity $density
}

# place_macro moves a macro up until its M4 pins sit on the 48 nm tracks,
# which for these SRAMs means a bottom edge on a multiple of 48 nm. Rounding
# down first keeps the macro under its limit. Returns the macro's bottom.
proc place_below {inst x y orientation} {
  set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  return $y
}

# A stack of macros against the west edge from the north edge down,
# mirrored so that their pins (on the left edge in the LEF) face east, with a
# keep-out in front of the pins. Returns the stack's east edge and bottom.
#
# Stacked macros stand one M4 track (48 nm) apart. The SRAMs' lowest data
# output pin lies 48 nm above the macro's bottom edge, and each macro's M4
# obstruction covers its whole outline, so that it counts as wide metal,
# which needs 72 nm to any other M4 shape (the technology's spacing table).
# Flush, the upper macro's lowest pin stood 48 nm from the lower macro's
# obstruction, and every layout of both partitions kept that one Metal
# Spacing marker (run record "Closure", partition M4 marker).
set ::stack_gap 0.048
proc west_stack {insts keep_out} {
  lassign [core_box] left bottom right top
  set stack_top $top
  set y [expr {$top + $::stack_gap}]
  set east $left
  foreach inst $insts {
    lassign [macro_size $inst] width height
    set y [expr {$y - $::stack_gap - $height}]
    set y [place_below $inst $left $y MY]
    set east [expr {max($east, $left + $width)}]
  }
  hard_blockage $east $y [expr {$east + $keep_out}] $stack_top
  return [list $east $y]
}
