# Scan chains, stitched by place

# A partition has one chain from scan_in to scan_out. At the top, chains 5
# and 6 take the core domain's own flops, south and north of their median, and
# chain 7 the ring domain's; chains 0 to 4 run through the partitions.
# Scan ports are timed at speed in func, so a chain starts and ends next to
# its pins: it runs out along one half of its flops, in 5 um bands away from
# the pins' edge and in a serpentine, and back along the other half. A
# synchronizer's second stage follows its first, so that the first stage
# feeds nothing else. The RTL ties
# the chains' outputs low; those ties are dropped here. Each chain starts and
# ends in a buffer next to its pins: the flow buffers the ports before
# global placement, while scan_out is still tied, and its ties and the
# chain's flops would otherwise meet the ports bare.

proc pin_centre {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc u_order {insts pin} {
  set block [ord::get_db_block]
  set band [expr {5 * [$block getDbUnitsPerMicron]}]
  set die [$block getDieArea]
  lassign $pin pin_x pin_y
  set to_side [expr {min($pin_x - [$die xMin], [$die xMax] - $pin_x)}]
  set to_end [expr {min($pin_y - [$die yMin], [$die yMax] - $pin_y)}]
  set side_pins [expr {$to_side < $to_end}]

  # Band: distance from the pins' edge, in 5 um steps. Along: the coordinate
  # parallel to that edge.
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    if {$side_pins} {
      lappend keyed [list [expr {abs($x - $pin_x) / $band}] $y $inst]
    } else {
      lappend keyed [list [expr {abs($y - $pin_y) / $band}] $x $inst]
    }
  }

  # The chain runs out through the half below the median along the edge and
  # back through the half above it. Each half is a serpentine: band by band,
  # alternating direction, so that every link but the turn at the far end
  # joins neighbours. Out starts at the median, and back ends there.
  set along [lsort -integer -index 1 $keyed]
  set half [expr {[llength $along] / 2}]
  set out [serpentine [lrange $along 0 [expr {$half - 1}]] 0]
  set back [lreverse [serpentine [lrange $along $half end] 1]]
  return [lmap entry [concat $out $back] {lindex $entry 2}]
}

# Entries {band along inst} in band order, the first band ascending along
# the edge if ascending is 1, each later band the other way from the last
proc serpentine {entries ascending} {
  set bands [dict create]
  foreach entry $entries {
    dict lappend bands [lindex $entry 0] $entry
  }
  set ordered {}
  foreach key [lsort -integer [dict keys $bands]] {
    set members [lsort -integer -index 1 [dict get $bands $key]]
    if {!$ascending} {
      set members [lreverse $members]
    }
    lappend ordered {*}$members
    set ascending [expr {!$ascending}]
  }
  return $ordered
}

# The flop whose D a synchronizer's first stage drives, through the inverter
# that its QN output needs or the gate of its synchronous reset
proc second_stage {first} {
  set nets [list [[$first findITerm QN] getNet]]
  for {set index 0} {$index < [llength $nets] && $index < 4} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "D" && [string match SDFH* $master]} {
        return $inst
      }
      if {![string match SDFH* $master] && ![$iterm isOutputSignal]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return ""
}

# First and second stages of the synchronizers, which the RTL names stage1
proc synchronizer_pairs {insts} {
  set pairs {}
  foreach inst $insts {
    if {[string match *stage1* [$inst getName]]} {
      set second [second_stage $inst]
      if {$second ne "" && $second in $insts} {
        dict set pairs $inst $second
      }
    }
  }
  return $pairs
}

# Second stages move to just behind their first stages
proc keep_synchronizers {insts pairs} {
  set moved [dict values $pairs]
  set ordered {}
  foreach inst $insts {
    if {$inst in $moved} {
      continue
    }
    lappend ordered $inst
    if {[dict exists $pairs $inst]} {
      lappend ordered [dict get $pairs $inst]
    }
  }
  return $ordered
}

# A buffer at a scan port, placed inside the core next to the pin for
# detailed placement to legalize. It drives to_net from from_net.
proc port_buffer {port from_net to_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set name "scan_port_buffer_[regsub -all {[^A-Za-z0-9]} [$port getName] _]"
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $from_net
  [$inst findITerm Y] connect $to_net
  set core [$block getCoreArea]
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc stitch {input output flops} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm $input]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block $input]
    $scan_in connect $port_net
  }
  set previous [odb::dbNet_create $block "${input}_buffered"]
  port_buffer $scan_in $port_net $previous
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The port keeps its own net, with the tie cells that held it low
  # replaced by the buffer
  set scan_out [$block findBTerm $output]
  set port_net [$scan_out getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block $output]
    $scan_out connect $port_net
  }
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    } else {
      utl::error FLW 912 "$output also drives or is driven by [$inst getName]"
    }
  }
  port_buffer $scan_out $previous $port_net
  utl::info FLW 911 "Scan chain $input to $output: [llength $flops] flops"
}

proc scan_flops {clock} {
  set found {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

set block [ord::get_db_block]
if {[$block findBTerm scan_in] ne "NULL"} {
  stitch scan_in scan_out [u_order [scan_flops clk] [pin_centre scan_out]]
} else {
  set core [scan_flops clk]
  set pairs [synchronizer_pairs $core]
  set seconds [dict values $pairs]
  set heights [lsort -integer [lmap inst $core {lindex [$inst getLocation] 1}]]
  set middle [lindex $heights [expr {[llength $heights] / 2}]]
  set south {}
  set north {}
  foreach inst $core {
    if {$inst in $seconds} {
      continue
    }
    set half [expr {[lindex [$inst getLocation] 1] < $middle ? "south" : "north"}]
    lappend $half $inst
    if {[dict exists $pairs $inst]} {
      lappend $half [dict get $pairs $inst]
    }
  }
  set ring [scan_flops rr_clk]
  stitch {scan_in[5]} {scan_out[5]} [keep_synchronizers [u_order $south [pin_centre {scan_out[5]}]] $pairs]
  stitch {scan_in[6]} {scan_out[6]} [keep_synchronizers [u_order $north [pin_centre {scan_out[6]}]] $pairs]
  stitch {scan_in[7]} {scan_out[7]} [keep_synchronizers [u_order $ring [pin_centre {scan_out[7]}]] [synchronizer_pairs $ring]]
}
