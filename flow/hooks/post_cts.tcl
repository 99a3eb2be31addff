# SRAM clock pins back onto the tree, then timing repair

# Each SRAM's clock pin joins a leaf of its own clock net's tree: a net
# reached from the pin's old net through clock buffers alone (no clock gate),
# that clocks registers directly, and whose driver is nearest to the pin.
proc leaf_nets {root} {
  set leaves {}
  set nets [list [[ord::get_db_block] findNet $root]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    set driver ""
    set flops 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[string match BUF* [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [$master getName]]} {
        incr flops
      }
    }
    if {$driver ne "" && $flops > 0} {
      lappend leaves [list $net {*}[[$driver getInst] getLocation]]
    }
  }
  return $leaves
}

# Wide leaves get siblings
# The tree builder sizes a leaf by its buffer's load, so leaves of the small
# gated trees spread over up to 71 um of the row, and routed they reached
# 166 ps of clock slew at the typical corner (60 ps allowed). A leaf whose
# buffer and sinks span more than the limit (half perimeter) is cut in two
# across its longer side, again until each part fits; every part but the
# one nearest the leaf's buffer gets a BUFx12 of its own at its centre,
# driven from the net that drives the leaf's buffer, so that it sits at the
# same depth of the tree.
# Points are {iterm x y}
proc sink_box {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc half_perimeter {points} {
  lassign [sink_box $points] x1 y1 x2 y2
  return [expr {$x2 - $x1 + $y2 - $y1}]
}

# Parts of {iterm x y} entries, each within the limit
proc cut_sinks {sinks limit} {
  if {[llength $sinks] < 2 || [half_perimeter $sinks] <= $limit} {
    return [list $sinks]
  }
  lassign [sink_box $sinks] x1 y1 x2 y2
  set index [expr {$x2 - $x1 >= $y2 - $y1 ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [cut_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [cut_sinks [lrange $sorted $half end] $limit]]
}

proc split_wide_leaves {limit_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {round($limit_um * $dbu)}]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set leaves 0
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[[$inst getMaster] isBlock] || [string match BUF* [[$inst getMaster] getName]]} {
        set leaf 0
      } else {
        lappend sinks [list $iterm {*}[lrange [$iterm getAvgXY] end-1 end]]
      }
    }
    if {!$leaf || $driver eq "" || [[$driver getMaster] getName] ne [$master getName]} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set points [concat $sinks [list [list "" $driver_x $driver_y]]]
    if {[half_perimeter $points] <= $limit} {
      continue
    }
    set parts [cut_sinks $sinks $limit]
    # The part nearest the leaf's buffer keeps it
    set nearest 0
    set best 1e18
    for {set index 0} {$index < [llength $parts]} {incr index} {
      lassign [sink_box [lindex $parts $index]] x1 y1 x2 y2
      set distance [expr {abs(($x1 + $x2) / 2 - $driver_x) + abs(($y1 + $y2) / 2 - $driver_y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $index
      }
    }
    set trunk [[$driver findITerm A] getNet]
    for {set index 0} {$index < [llength $parts]} {incr index} {
      if {$index == $nearest} {
        continue
      }
      set part [lindex $parts $index]
      lassign [sink_box $part] x1 y1 x2 y2
      set name "clkbuf_split_${added}"
      set buffer [odb::dbInst_create $block $master $name]
      set part_net [odb::dbNet_create $block "clknet_split_${added}"]
      $part_net setSigType CLOCK
      [$buffer findITerm A] connect $trunk
      [$buffer findITerm Y] connect $part_net
      foreach entry $part {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $part_net
      }
      $buffer setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
      $buffer setPlacementStatus PLACED
      incr added
    }
    incr leaves
  }
  puts "post_cts: $leaves leaves wider than $limit_um um split, $added clock buffers added"
}

split_wide_leaves 30

foreach entry $::sram_clock_pins {
  lassign $entry iterm root
  set leaves [leaf_nets $root]
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "post_cts: no leaf net of $root for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts "post_cts: [[$iterm getInst] getName] clocked from [$best getName]"
}

# Port budgets count from the tree's mean arrival, so the SDC is read again
# once the tree exists, and only then is timing repaired.
set ::clock_tree_built 1
source $::env(LEVEL_SDC_FILE)
estimate_parasitics -placement

# Hold repair may use the kit's delay cells, which the platform bars with
# the other xp cells. With buffers alone the row partition ran out at 8,800
# (RSZ-0060), most of them on SRAM inputs and scan links.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing_helper -max_buffer_percent 30

detailed_placement
check_placement -verbose
