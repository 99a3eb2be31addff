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

# Partition clock pins
# The tree builder takes a partition's clock pin as one more sink of a
# leaf: in the layout of commit 5c19405 clkbuf_leaf_0_clk reached
# u_row1/clk over 39 ps of wire with 130 ps of slew at FF, and one leaf
# buffer drove both u_row2 and u_row3. Inside a partition the clock net
# divides at once (the row's root buffer and the delay chain of its gated
# branches), so that wire is not common to the two halves of the row's
# tree: flat timing derated it apart and read the row's slow first stage,
# and scan links inside u_row1 missed hold at FF by up to 8.8 ps while the
# row alone met it. Each partition's clock pin gets a BUFx12 of its own
# beside the pin, on the net that reaches it now, so that the long wire
# ends ahead of a pin that the two halves share, and the partition sees
# the sharp edge that its own sign-off assumes.
proc buffer_partition_clock_pins {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set added 0
  foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    if {![$cell isBlock] || [string match fakeram* [$cell getName]]} {
      continue
    }
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set trunk [$iterm getNet]
    set name [regsub -all {[^A-Za-z0-9]} [$inst getName] _]
    set buffer [odb::dbInst_create $block $master "clkbuf_part_$name"]
    set net [odb::dbNet_create $block "clknet_part_$name"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $trunk
    [$buffer findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
    # Outside the partition's outline, off its edge nearest the pin, for
    # detailed placement to legalize
    set box [$inst getBBox]
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set gaps [list \
      [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMin] - 2 * $dbu - [$master getWidth]}] $pin_y] \
      [list [expr {[$box xMax] - $pin_x}] [expr {[$box xMax] + 2 * $dbu}] $pin_y] \
      [list [expr {$pin_y - [$box yMin]}] $pin_x [expr {[$box yMin] - 2 * $dbu - [$master getHeight]}]] \
      [list [expr {[$box yMax] - $pin_y}] $pin_x [expr {[$box yMax] + 2 * $dbu}]]]
    lassign [lindex [lsort -integer -index 0 $gaps] 0] gap x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "post_cts: [$inst getName]/clk driven by [$buffer getName] from [$trunk getName]"
    incr added
  }
  puts "post_cts: $added partition clock pins buffered"
}

buffer_partition_clock_pins

# Port registers' clock arrival
# Sign-off holds the registers on port paths to 5% of the period from the
# mean arrival at every corner. The tree builder balances a gated branch
# with a chain of delay buffers ahead of its gate, judged at one corner,
# and builds a tree of its own under the gate, however few its sinks: in
# the layout of commit 5c19405 the two-sink gated clock of u_egress.fail_q
# came after 14 delay buffers and two BUFx12 levels, and its scan-out
# register arrived 75.1 ps after the mean at SS (58.8 ps allowed), within
# the limit at TT and FF. Here the arrivals are measured as the SDC's port
# budgets measure them (the mean of the level's registers, midway between
# early and late, at each corner, on placement parasitics). While a port
# register stands later than half the limit at some corner, the delay
# buffer nearest to it on its clock path whose output drives that path
# alone is taken out, provided the register then stays within half the
# limit at every corner. Early registers are only reported: a buffer added
# here would stand outside the tree's balance.
# Registers on port paths in func mode: the flow leaves scan_en free, which
# sign-off's func mode holds at 0, so its paths are left out here.
proc port_register_pins {} {
  set registers [dict create]
  foreach inst [all_registers -cells] {
    dict set registers [get_full_name $inst] 1
  }
  set found [dict create]
  foreach port [all_inputs] {
    if {[get_full_name $port] in {clk rr_clk scan_en}} {
      continue
    }
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      set owner [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $registers $owner]} {
        dict set found $owner 1
      }
    }
  }
  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      # Input ports among the start points have no cell
      if {[catch {get_cells -quiet -of_objects $pin} cells] || $cells eq ""} {
        continue
      }
      set owner [get_full_name $cells]
      if {[dict exists $registers $owner]} {
        dict set found $owner 1
      }
    }
  }
  return [dict keys $found]
}

# {corner ps} at one pin, midway between early and late, for the clock
proc pin_latency {pin clock} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock]} {
    return {}
  }
  return [dict map {corner seconds} [dict get $times $clock] {expr {$seconds * 1e12}}]
}

# The delay buffer nearest to a register on its clock path whose output
# net drives that path alone
proc nearest_delay_buffer {inst_name} {
  set inst [sta::sta_to_db_inst [get_cells $inst_name]]
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      } else {
        incr loads
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match delaybuf_* [$driver getName]] && $loads == 1} {
      return $driver
    }
    if {[string match BUF* $master]} {
      set iterm [$driver findITerm A]
    } elseif {[string match ICG* $master]} {
      set iterm [$driver findITerm CLK]
    } else {
      return ""
    }
  }
  return ""
}

proc balance_port_registers {clock fraction} {
  set block [ord::get_db_block]
  set period [get_property [get_clocks $clock] period]
  set limit [expr {max(0.05 * $period, 30.0)}]
  set target [expr {$fraction * $limit}]
  set ports [port_register_pins]
  set removed 0
  set done [dict create]
  while {$removed < 40} {
    estimate_parasitics -placement
    lassign [::clock_arrival::measure $clock] name pins means
    set means [dict map {corner seconds} $means {expr {$seconds * 1e12}}]
    # Port registers of this clock, latest first
    set late {}
    set early {}
    dict for {pin corners} $pins {
      set owner [get_full_name [get_cells -of_objects $pin]]
      if {[lsearch -exact $ports $owner] < 0} {
        continue
      }
      set worst -1e9
      set least 1e9
      dict for {corner seconds} $corners {
        set off [expr {$seconds * 1e12 - [dict get $means $corner]}]
        set worst [expr {max($worst, $off)}]
        set least [expr {min($least, $off)}]
      }
      if {$worst > $target && ![dict exists $done $owner]} {
        lappend late [list $worst $owner]
      }
      if {$least < -$target} {
        lappend early [list $least $owner]
      }
    }
    if {[llength $late] == 0} {
      break
    }
    lassign [lindex [lsort -real -decreasing -index 0 $late] 0] worst owner
    set buffer [nearest_delay_buffer $owner]
    if {$buffer eq ""} {
      puts "post_cts: port register $owner at +[format %.1f $worst] ps from the mean, no delay buffer to take out"
      dict set done $owner 1
      continue
    }
    # The register after the buffer's removal, at each corner
    set input [get_pins [$buffer getName]/A]
    set output [get_pins [$buffer getName]/Y]
    set in_times [pin_latency $input $clock]
    set out_times [pin_latency $output $clock]
    set register [get_pins $owner/CLK]
    set register_times [pin_latency $register $clock]
    set fits 1
    dict for {corner time} $register_times {
      set after [expr {$time - ([dict get $out_times $corner] - [dict get $in_times $corner]) - [dict get $means $corner]}]
      if {$after < -$target} {
        set fits 0
      }
    }
    if {!$fits} {
      puts "post_cts: port register $owner at +[format %.1f $worst] ps from the mean, [$buffer getName] left in (it would come too early)"
      dict set done $owner 1
      continue
    }
    set in_net [[$buffer findITerm A] getNet]
    set out_net [[$buffer findITerm Y] getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $in_net
      }
    }
    puts "post_cts: [$buffer getName] taken out for port register $owner at +[format %.1f $worst] ps from the mean"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out_net
    incr removed
  }
  foreach entry [lsort -real -index 0 $early] {
    lassign $entry least owner
    puts "post_cts: port register $owner at [format %.1f $least] ps from the mean (early, left as it is)"
  }
  puts "post_cts: [llength $ports] port registers, $removed delay buffers taken out for clock $clock (limit [format %.1f $limit] ps, aim [format %.1f $target] ps)"
}

balance_port_registers clk 0.5

estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 30
detailed_placement
check_placement -verbose
