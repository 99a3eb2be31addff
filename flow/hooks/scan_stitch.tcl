# Scan chains, stitched by place

# A partition has one chain from scan_in to scan_out. At the top, chains 5
# and 6 take the core domain's own flops and chain 7 the ring domain's; chains
# 0 to 4 run through the partitions. Flops join a chain in serpentine order
# over 5 um bands, so each SI is fed from a near neighbour. A synchronizer's
# second stage follows its first, so that the first stage feeds nothing else.
# The RTL ties the chains' outputs low; those ties are dropped here.

proc serpentine {insts} {
  set band [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap entry $keyed {lindex $entry 2}]
}

# Second stages move to just behind their first stages
proc keep_synchronizers {insts} {
  set names [lmap inst $insts {$inst getName}]
  set seconds {}
  foreach inst $insts {
    set second [string map {stage1 stage2} [$inst getName]]
    if {$second ne [$inst getName] && [lsearch -exact $names $second] >= 0} {
      dict set seconds [$inst getName] [lindex $insts [lsearch -exact $names $second]]
    }
  }
  set moved [dict values $seconds]
  set ordered {}
  foreach inst $insts {
    if {$inst in $moved} {
      continue
    }
    lappend ordered $inst
    if {[dict exists $seconds [$inst getName]]} {
      lappend ordered [dict get $seconds [$inst getName]]
    }
  }
  return $ordered
}

proc stitch {input output flops} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm $input]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block $input]
    $scan_in connect $previous
  }
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set scan_out [$block findBTerm $output]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied ne "NULL" && $tied ne $previous} {
    foreach iterm [$tied getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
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
  stitch scan_in scan_out [serpentine [scan_flops clk]]
} else {
  set core [keep_synchronizers [serpentine [scan_flops clk]]]
  set half [expr {[llength $core] / 2}]
  if {[string match *stage1* [[lindex $core [expr {$half - 1}]] getName]]} {
    incr half
  }
  stitch {scan_in[5]} {scan_out[5]} [lrange $core 0 [expr {$half - 1}]]
  stitch {scan_in[6]} {scan_out[6]} [lrange $core $half end]
  stitch {scan_in[7]} {scan_out[7]} [keep_synchronizers [serpentine [scan_flops rr_clk]]]
}
