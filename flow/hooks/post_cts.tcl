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
