# Top after the tree: the common hook, then a clock buffer of its own for
# each stash SRAM, then the leaves that the common hook leaves wide, and
# timing repair again for the changed clock pins
source [file join $::env(FLOW_DIR) hooks post_cts.tcl]
source [file join $::env(FLOW_DIR) hooks sram_clock_buffers.tcl]

# Leaves behind the clock net repair's buffers
# The tree's own repair drives some leaves of the north band from BUFx16f
# and BUFx12f cells, which the common hook does not split (it takes leaves
# of BUFx12 drivers), and a leaf's buffer can stand away from the part that
# it keeps: after the common hook, leaves of 16 to 24 registers still
# spanned 87 to 94 um with their buffer. Every leaf is cut to the limit here,
# whatever buffer drives it, and a buffer farther than the limit from the
# part that it keeps moves to that part's centre.
proc split_leaves_of_any_buffer {limit_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {round($limit_um * $dbu)}]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set added 0
  set moved 0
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
    if {!$leaf || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $sinks] == 0} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    if {[half_perimeter [concat $sinks [list [list "" $driver_x $driver_y]]]] <= $limit} {
      continue
    }
    set parts [cut_sinks $sinks $limit]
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
      set part [lindex $parts $index]
      lassign [sink_box $part] x1 y1 x2 y2
      if {$index == $nearest} {
        if {[half_perimeter [concat $part [list [list "" $driver_x $driver_y]]]] > $limit} {
          $driver setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
          incr moved
        }
        continue
      }
      set buffer [odb::dbInst_create $block $master "clkbuf_leaf_split_${added}"]
      set part_net [odb::dbNet_create $block "clknet_leaf_split_${added}"]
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
  }
  puts "post_cts: $added clock buffers added and $moved leaf buffers moved for leaves over $limit_um um"
}

# Repeaters of the tree's own net repair on a leaf
# Where a leaf's buffer stands far from its registers, the tree's repair
# puts a repeater (wire*) between them, and those registers sit one stage
# deeper than their neighbours. In the sixth layout clkbuf_4_11__f_clk_regs
# stood 141 um from its 23 read merge registers behind wire6627, and those
# were the port skew's 23 misses (68.3 ps at SS). The leaf's buffer moves to
# the repeater's place and drives the registers itself.
proc collapse_leaf_repeaters {} {
  set block [ord::get_db_block]
  set collapsed 0
  foreach inst [$block getInsts] {
    if {![string match wire* [$inst getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {[$output getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads != 1 || $driver eq "" || ![string match clkbuf_* [$driver getName]]} {
      continue
    }
    set sinks {}
    foreach iterm [$output getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend sinks $iterm
      }
    }
    lassign [$inst getLocation] x y
    odb::dbInst_destroy $inst
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbNet_destroy $output
    $driver setLocation $x $y
    puts "post_cts: [$driver getName] moved to its repeater's place, [llength $sinks] sinks on [$input getName]"
    incr collapsed
  }
  puts "post_cts: $collapsed leaf repeaters taken out"
}

collapse_leaf_repeaters

split_leaves_of_any_buffer 30

# Added buffers onto the nearest net of their depth
# A buffer added above hangs from the net that drove its leaf's buffer, and
# that net's pins can stand far from the part that it keeps: in the fourth
# layout the egress's split leaf hung from a trunk 140 um away, and the
# unbuffered stub made that buffer's delay 65 ps at FF (13 ps for its
# siblings), which set the hold miss at hs_ready. Each added buffer moves to
# the net whose driver is nearest to it among the nets of the same clock
# source and the same number of buffers from it, so that it keeps its depth
# in the tree.
proc clock_origin {net} {
  set depth 0
  set delayed 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [list [$net getName] $depth $delayed]
    }
    if {[string match delaybuf_* [$driver getName]]} {
      set delayed 1
    }
    set net [[$driver findITerm A] getNet]
    incr depth
  }
}

proc driver_distance {net x y} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found pin_x pin_y
      return [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    }
  }
  return 1e18
}

proc hang_added_buffers {gain_um reach_um} {
  set block [ord::get_db_block]
  set gain [expr {$gain_um * [$block getDbUnitsPerMicron]}]
  set reach [expr {$reach_um * [$block getDbUnitsPerMicron]}]
  set levels [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict lappend levels [clock_origin $net] $net
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_(split|leaf_split|sram)_} [$inst getName]]} {
      continue
    }
    set input [$inst findITerm A]
    set trunk [$input getNet]
    lassign [$input getAvgXY] found x y
    set best $trunk
    set best_distance [driver_distance $trunk $x $y]
    set own_distance $best_distance
    foreach net [dict get $levels [clock_origin $trunk]] {
      set distance [driver_distance $net $x $y]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best ne $trunk && $own_distance - $best_distance > $gain && $best_distance <= $reach} {
      $input disconnect
      $input connect $best
      incr moved
      puts "post_cts: [$inst getName] from [$trunk getName] ([format %.1f [expr {$own_distance / double([$block getDbUnitsPerMicron])}]] um) to [$best getName] ([format %.1f [expr {$best_distance / double([$block getDbUnitsPerMicron])}]] um)"
    }
  }
  puts "post_cts: $moved added clock buffers moved to a nearer net of their depth"
}

# A move must also end within 30 um of the new driver. In the fifth layout
# moves of 70 to 120 um loaded clknet_3_4_1_clk_regs with 8 buffers (17
# loads over 118 um), and every leaf under it arrived late: port skew
# 79.5 ps at SS, 47 of 175 port registers over.
hang_added_buffers 30 30

estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 30
detailed_placement
check_placement -verbose
