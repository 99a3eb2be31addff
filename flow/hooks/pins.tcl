# Pin groups along the die edges, one region for each interface

# edges is a list of {side groups ?span?}, and groups a list of
# {label patterns} in order from the north (or west) end. A span {low high}
# in microns limits the pins to part of the edge. Regions share an edge in proportion to
# their pin counts and each keeps its bits in order. Every port must fall in
# exactly one group.
proc place_edge_pins {edges} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set names [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]]
  set assigned {}

  foreach edge $edges {
    lassign $edge side groups span
    set members {}
    set total 0
    foreach group $groups {
      lassign $group label patterns
      set found {}
      foreach name $names {
        if {[dict exists $assigned $name]} {
          continue
        }
        foreach pattern $patterns {
          if {[string match $pattern $name]} {
            lappend found $name
            dict set assigned $name $label
            break
          }
        }
      }
      if {![llength $found]} {
        utl::error FLW 931 "pin group $label matches no port"
      }
      dict set members $label $found
      incr total [llength $found]
    }

    if {$side in {left right}} {
      set low [expr {[$die yMin] / double($dbu)}]
      set high [expr {[$die yMax] / double($dbu)}]
    } else {
      set low [expr {[$die xMin] / double($dbu)}]
      set high [expr {[$die xMax] / double($dbu)}]
    }
    if {[llength $span]} {
      lassign $span low high
    }

    # 2 um clear of each corner and 1 um between groups
    set usable [expr {$high - $low - 4.0 - ([llength $groups] - 1)}]
    set start [expr {$side in {left right} ? $high - 2.0 : $low + 2.0}]
    foreach group $groups {
      set pins [dict get $members [lindex $group 0]]
      set length [expr {$usable * [llength $pins] / $total}]
      if {$side in {left right}} {
        set region [format "%s:%.3f-%.3f" $side [expr {$start - $length}] $start]
        set start [expr {$start - $length - 1.0}]
      } else {
        set region [format "%s:%.3f-%.3f" $side $start [expr {$start + $length}]]
        set start [expr {$start + $length + 1.0}]
      }
      set_io_pin_constraint -region $region -pin_names $pins
      set_io_pin_constraint -group -order -pin_names $pins
    }
  }

  set loose [lmap name $names {expr {[dict exists $assigned $name] ? [continue] : $name}}]
  if {[llength $loose]} {
    utl::error FLW 932 "ports in no pin group: [lrange $loose 0 9]"
  }
}
