# Routing ECO on the routed database: the last hold misses and routing
# markers
#
# Runs between detailed routing and the final stage, in the flow's
# environment, as three steps. This one reads 5_route.odb, keeps it as
# 5_route_pre_eco.odb, and writes 5_4_eco_unrouted.odb with the nets to
# route in 5_4_eco_nets.txt:
#
# 1. Parasitics extracted from the routed wires (flow/eco/extract.tcl, a
#    step of their own, since extraction rewrites the wires) are read once
#    for each corner, slow and fast, so that hold repair sees both at once.
# 2. Every cell of the routed database is locked. With fill taken out, pins
#    over the slew or capacitance limit are repaired, then hold with the
#    flow's margin, and detailed placement legalizes the new cells alone.
# 3. The nets of the new cells, and the nets named in the detailed router's
#    remaining markers, lose their wires; global routing, opened before the
#    edits, gives them guides.
#
# flow/eco/route_nets.py then routes those nets, with the wires beyond their
# region held, and flow/eco/finish.tcl fills, measures and writes
# 5_route.odb. The last line of each step's log is "eco: done" only when it
# ran to its end.

source $::env(SCRIPTS_DIR)/load.tcl
# The routed database as detailed routing left it, copied by the stage, or
# the result of the ECO's first pass
load_design $::env(ECO_SOURCE) 1_synth.sdc

# The flow's cell list, which a session of its own does not read: without it
# the routing ECO's repair took an RVT delay cell as a wire buffer (381 ps
# of slew, the top's worst setup path after the ECO)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set margin $::env(HOLD_SLACK_MARGIN)

# Parasitics of the routed database, from the extraction step
proc read_extracted {} {
  foreach corner [get_scenes] {
    read_spef -corner $corner [file join $::env(RESULTS_DIR) 5_4_eco.spef]
  }
}

# Port budgets count from the register nearest the mean clock arrival.
# The flow's written SDC keeps the register chosen after the tree, on
# estimated parasitics, while sign-off chooses on extracted ones: in the
# fourth top layout the two differed by 22 ps at hs_ready, and hold read
# +9.7 ps here against -12.7 ps at sign-off. So the level's own SDC is read
# once the extracted parasitics are in, and they are read again after it.
set_propagated_clock [all_clocks]
read_extracted
set ::clock_tree_built 1
source $::env(LEVEL_SDC_FILE)
read_extracted
set hold_before [worst_slack -min]
set setup_before [worst_slack -max]
set slew_before [sta::max_slew_violation_count]
set cap_before [sta::max_capacitance_violation_count]
puts "eco: before, worst setup [format %.1f $setup_before] ps, hold [format %.1f $hold_before] ps,\
  $slew_before slew and $cap_before capacitance misses"

# Nets named in the detailed router's remaining markers
set marker_nets [dict create]
set drc_report [file join $::env(REPORTS_DIR) 5_route_drc.rpt]
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set text [read $handle]
  close $handle
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set marker_nets [$net getName] $net
    }
  }
}
puts "eco: [dict size $marker_nets] nets named in [file tail $drc_report]"

# Cells present before the edits, with their placement status
set status [dict create]
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
}

set repair [expr {$hold_before < $margin}]
set repair_drv [expr {$slew_before + $cap_before > 0}]
set names {}
if {!$repair && !$repair_drv && [dict size $marker_nets] == 0} {
  puts "eco: nothing to mend"
} else {
  remove_fillers
  global_route -start_incremental
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {PLACED}} {
      $inst setPlacementStatus LOCKED
    }
  }
  # Slew and load on extracted parasitics, where the estimate fell short
  # Their margin is small, since no estimate stands behind them: with the
  # placement's 40% at the top, 596 pins were repaired for one over the limit.
  if {$repair_drv} {
    repair_design -slew_margin 10 -cap_margin 10 -verbose
  }
  if {$repair} {
    # Hold repair may use the kit's delay cells, as after the tree
    unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
    repair_timing -hold -hold_margin $margin -verbose
  }
  detailed_placement

  # Nets of every new cell, and the marker nets, get new guides
  set touched $marker_nets

  # With ECO_REROUTE_ALL every signal net is routed again from new guides.
  # The scratch router does not keep corner-to-corner spacing to the wires
  # that it holds, and the top's fifth routing ECO left 36 such markers, each
  # between a net that it routed and a held one. A level whose wires nothing
  # freezes can take the whole detailed route again instead.
  if {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL)} {
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  set added 0
  foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]]} {
      continue
    }
    incr added
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  puts "eco: $added cells added, [dict size $touched] nets with new guides"
  set names {}
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend names $name
  }
  global_route -end_incremental

  dict for {name old} $status {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED" && $old ne "LOCKED"} {
      $inst setPlacementStatus $old
    }
  }
}

# Global routing's update can drop the wires of nets beyond the touched
# ones (a scan link of the top lost its wire so, and sign-off found it
# without parasitics): every signal net left without wires is routed.
proc nets_without_wires {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend names [$net getName]
    }
  }
  return $names
}
set names [nets_without_wires]

set cells_file [open [file join $::env(RESULTS_DIR) 5_4_eco_cells.txt] w]
foreach inst [$block getInsts] {
  if {![dict exists $status [$inst getName]] && ![string match FILLER* [$inst getName]]} {
    puts $cells_file [$inst getName]
  }
}
close $cells_file

set nets_file [open [file join $::env(RESULTS_DIR) 5_4_eco_nets.txt] w]
puts -nonewline $nets_file [join $names \n]
close $nets_file
write_db $::env(RESULTS_DIR)/5_4_eco_unrouted.odb
write_def $::env(RESULTS_DIR)/5_4_eco_unrouted.def

set handle [open [file join $::env(REPORTS_DIR) 5_4_eco.txt] w]
puts $handle "before the ECO: setup [format %.1f $setup_before] ps, hold [format %.1f $hold_before] ps; [llength $names] nets to route"
close $handle
puts "eco: done"
