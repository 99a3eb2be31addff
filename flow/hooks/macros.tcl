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

# A stack of macros flush against the west edge from the north edge down,
# mirrored so that their pins (on the left edge in the LEF) face east, with a
# keep-out in front of the pins. Returns the stack's east edge and bottom.
proc west_stack {insts keep_out} {
  lassign [core_box] left bottom right top
  set stack_top $top
  set y $top
  set east $left
  foreach inst $insts {
    lassign [macro_size $inst] width height
    set y [expr {$y - $height}]
    set y [place_below $inst $left $y MY]
    set east [expr {max($east, $left + $width)}]
  }
  hard_blockage $east $y [expr {$east + $keep_out}] $stack_top
  return [list $east $y]
}
