# Hold repair of the late ECO on its routed row
#
# The late ECO judged hold on placement parasitics and at the rewired
# registers alone, so kept scan links whose wires its routing moved kept
# the slack of their new wires (u_list_sel/best_metric[2]/SI at +1.6 ps at
# FF). Here hold is judged on the extracted parasitics of the first
# routing round's row (5_4_eco.spef from flow/eco/extract.tcl), ahead of
# the marker rounds, at every endpoint under the
# flow's margin, kept nets included. Each gets a delay cell right before
# its pin, and both nets of that pin go to the incremental routing rounds
# (flow/eco/clean_rounds.sh). Writes 5_5_hold_unrouted.odb, the nets to
# route (5_5_hold_nets.txt), the new cells (5_5_hold_cells.txt) and
# reports/5_5_hold.txt. The log ends in "hold: done" only when the stage
# ran to its end.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_hold_in.odb frozen.sdc
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open [file join $::env(REPORTS_DIR) 5_5_hold.txt] w]
proc note {text} {
  puts "hold: $text"
  puts $::report $text
  flush $::report
}

foreach corner [get_scenes] {
  read_spef -corner $corner [file join $::env(RESULTS_DIR) 5_4_eco.spef]
}
set_propagated_clock [all_clocks]
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
note "routed ECO row: setup [format %.2f $setup_before] ps, hold [format %.2f $hold_before] ps"

# Endpoints under the margin
# Paths are read into a list first: a query between two reads of path
# objects frees them (signal 11 in Properties::getProperty).
set margin $::env(HOLD_SLACK_MARGIN)
set ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 10000 -slack_max $margin] {
  lappend ends [list [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
note "[llength $ends] endpoints under the hold margin of $margin ps"

# Setup floor
# Endpoints under 100 ps of setup slack keep their paths. A delay cell
# costs about 20 ps at SS, and its nets, routed again, couple into the
# near-critical paths beside them: cells before six out_flip_w D pins
# (about 60 ps of setup) took 0.16 ps from the row's worst setup path next
# to them (out_flip_w[48], +11.55 to +11.39 ps).
set setup_floor 100.0

# Start cells stay where they are
set start_status [dict create]
set start_place [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  dict set start_place [$inst getName] [$inst getLocation]
}
remove_fillers
global_route -start_incremental
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# Delay cells
# The smallest hold buffer goes first, and a larger one replaces it while
# the estimate stays under the margin plus 5 ps. The new net has no
# parasitics until it is routed, so the estimate leaves out its wire.
set goal [expr {$margin + 5.0}]
set touched [dict create]
set added {}
foreach end $ends {
  lassign $end start pin_name slack
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    note "kept: $start -> port $pin_name, hold [format %.2f $slack] ps"
    continue
  }
  set setup [get_property $pin slack_max]
  if {$setup < $setup_floor} {
    note "kept: $start -> $pin_name, hold [format %.2f $slack] ps, setup [format %.1f $setup] ps"
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set location [lmap value [[$iterm getInst] getLocation] {expr {$value / double($dbu)}}]
  insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins $pin -location $location \
    -buffer_name eco_hold_ -net_name eco_hold_net_
  dict set touched [$net getName] 1
  dict set touched [[$iterm getNet] getName] 1
  set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  set master HB1xp67_ASAP7_75t_L
  foreach larger {HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L} {
    if {[get_property $pin slack_min] >= $goal} {
      break
    }
    replace_cell $cell [lindex [get_lib_cells $larger] 0]
    set master $larger
  }
  set after [get_property $pin slack_min]
  set setup_after [get_property $pin slack_max]
  set name [get_full_name $cell]
  lappend added $name
  note "$name $master: $start -> $pin_name, hold [format %.2f $slack] -> [format %.2f $after] ps, setup [format %.1f $setup] -> [format %.1f $setup_after] ps"
}
note "[llength $added] delay cells added"

detailed_placement
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_place $name] && [$inst getLocation] ne [dict get $start_place $name]} {
    incr moved
    note "moved: $name"
  }
}

# Routing of the changed nets
# Their wires go, and global routing gives them guides; the marker rounds
# route them in the database itself.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
dict for {name old} $start_status {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED" && $old ne "LOCKED"} {
    $inst setPlacementStatus $old
  }
}

# Global routing's update can drop the wires of other nets (see
# flow/eco/row_eco.tcl): every signal net without wires is routed.
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
set extra 0
foreach name $unrouted {
  if {![dict exists $touched $name]} {
    incr extra
  }
}

set handle [open [file join $::env(RESULTS_DIR) 5_5_hold_cells.txt] w]
puts $handle [join $added \n]
close $handle
set handle [open [file join $::env(RESULTS_DIR) 5_5_hold_nets.txt] w]
puts $handle [join $unrouted \n]
close $handle
write_db $::env(RESULTS_DIR)/5_5_hold_unrouted.odb

note "cells added [llength $added], start cells moved $moved, nets to route [llength $unrouted] ($extra beyond the changed ones)"
close $report
if {$moved > 0} {
  puts "hold: start cells moved"
  exit 1
}
puts "hold: done"
