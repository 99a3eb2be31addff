# Routing ECO on the routed database: the last hold misses and routing
# markers
#
# Runs between detailed routing and the final stage, in the flow's
# environment. It reads 5_route.odb, keeps it as 5_route_pre_eco.odb, and
# writes the mended database back as 5_route.odb for the final stage:
#
# 1. Parasitics are extracted from the routed wires and read once for each
#    corner, slow and fast, as sign-off reads them, so that hold repair sees
#    both corners at once.
# 2. Every cell of the routed database is locked. With fill taken out, hold
#    is repaired with the flow's margin, and detailed placement legalizes the
#    new delay cells alone.
# 3. Only the nets of the new cells, and the nets named in the detailed
#    router's remaining markers, lose their wires; global routing, opened
#    before the edits, gives them guides. The detailed router then routes the
#    nets without wires first and keeps every other net's wires (it starts
#    in its incremental mode when the database holds routing). Fill follows,
#    and the cells get their old placement status back.
#
# What is left is printed and written to reports/5_4_eco.txt. The last line
# of the log is "eco: done" only when the stage ran to its end.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
write_db $::env(RESULTS_DIR)/5_route_pre_eco.odb

set block [ord::get_db_block]
set margin $::env(HOLD_SLACK_MARGIN)

proc extract_for_timing {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(RESULTS_DIR) 5_4_eco.spef]
  write_spef $spef
  foreach corner [get_scenes] {
    read_spef -corner $corner $spef
  }
}

set_propagated_clock [all_clocks]
extract_for_timing
set hold_before [worst_slack -min]
set setup_before [worst_slack -max]
puts "eco: before, worst setup [format %.1f $setup_before] ps, hold [format %.1f $hold_before] ps"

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

set repair [expr {$hold_before < $margin}]
set violations 0
if {!$repair && [dict size $marker_nets] == 0} {
  puts "eco: nothing to mend"
} else {
  # Cells present before the edits, with their placement status
  set status [dict create]
  foreach inst [$block getInsts] {
    dict set status [$inst getName] [$inst getPlacementStatus]
  }

  remove_fillers
  global_route -start_incremental
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {PLACED}} {
      $inst setPlacementStatus LOCKED
    }
  }
  if {$repair} {
    # Hold repair may use the kit's delay cells, as after the tree
    unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
    repair_timing -hold -hold_margin $margin -verbose
  }
  detailed_placement

  # Nets of every new cell, and the marker nets, get new guides
  set touched $marker_nets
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
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  set_propagated_clock [all_clocks]
  detailed_route -output_drc [file join $::env(REPORTS_DIR) 5_4_eco_drc.rpt] -verbose 1
  set violations [detailed_route_num_drvs]

  filler_placement $::env(FILL_CELLS)
  dict for {name old} $status {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED" && $old ne "LOCKED"} {
      $inst setPlacementStatus $old
    }
  }
  global_connect
  check_placement -verbose
}

extract_for_timing
set hold_after [worst_slack -min]
set setup_after [worst_slack -max]
file delete [file join $::env(RESULTS_DIR) 5_4_eco.spef]
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

set summary "setup [format %.1f $setup_before] to [format %.1f $setup_after] ps, hold [format %.1f $hold_before] to [format %.1f $hold_after] ps, $violations routing violations"
set handle [open [file join $::env(REPORTS_DIR) 5_4_eco.txt] w]
puts $handle "eco: $summary"
close $handle
puts "eco: $summary"
puts "eco: done"
