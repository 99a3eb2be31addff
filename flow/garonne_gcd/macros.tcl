# Top macros: the partition column on the west side and the stash SRAMs in the north band
source [file join $::env(FLOW_DIR) hooks macros.tcl]
lassign [core_box] left bottom right top

# Row partitions by the number tied on their seq_index
proc partition_number {inst} {
  set number 0
  foreach bit {1 0} {
    set driver ""
    foreach iterm [[[$inst findITerm "seq_index\[$bit\]"] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getMaster]
      }
    }
    if {$driver eq "" || ![string match TIE* [$driver getName]]} {
      utl::error FLW 941 "[$inst getName] has no tied seq_index\[$bit\]"
    }
    set number [expr {2 * $number + [string match TIEHI* [$driver getName]]}]
  }
  return $number
}

set rows {}
foreach inst [macros_of gcd_row] {
  dict set rows [partition_number $inst] $inst
}
set outer [macros_of gcd_outer]

# Column, north to south, flush with the west edge under the north band
set column [list [dict get $rows 0] [dict get $rows 1] $outer [dict get $rows 2] [dict get $rows 3]]
set y [expr {$top - $::env(NORTH_BAND) + $::env(CHANNEL_WIDTH)}]
set column_right $left
foreach inst $column {
  lassign [macro_size $inst] width height
  set y [place_below $inst $left [expr {$y - $::env(CHANNEL_WIDTH) - $height}] R0]
  set column_right [expr {max($column_right, $left + $width)}]
}

# Channels between the partitions, as placed, hold no cells. A channel is
# as wide as the narrower of its two partitions: east of the outer
# partition, which is narrower than the rows, the space is the top's own,
# and a blockage there would cover the endcaps of its short rows.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach upper [lrange $column 0 end-1] lower [lrange $column 1 end] {
  set channel_right [expr {min([[$upper getBBox] xMax], [[$lower getBBox] xMax]) / double($dbu)}]
  hard_blockage $left [expr {[[$lower getBBox] yMax] / double($dbu)}] \
    $channel_right [expr {[[$upper getBBox] yMin] / double($dbu)}]
}
if {$y < $bottom} {
  utl::error FLW 942 "the partition column runs [expr {$bottom - $y}] um below the core"
}

# Stash SRAMs
# Flush with the north edge over the column, pins facing a 20 um lane under
# the nd_ pins where the read merge sits.
lassign [macros_of fakeram_256x64] west_stash east_stash
lassign [macro_size $west_stash] width height
set middle [expr {($left + $column_right) / 2}]
place_below $west_stash [expr {$middle - 10.0 - $width}] [expr {$top - $height}] MY
place_below $east_stash [expr {$middle + 10.0}] [expr {$top - $height}] R0
