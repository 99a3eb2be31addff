# Late ECO on the routed row partition
#
# Runs in the flow's environment of variant eco, whose results folder holds
# the frozen database (frozen.odb, frozen.sdc), the patch from
# flow/eco/cones.py (patch.tcl) and the patched synthesized netlist. Writes
# 5_route.odb and 5_route.sdc for the variant's final stage, and
# reports/5_4_eco.txt. The log ends in "eco: done" only when the stage ran
# to its end.

source $::env(SCRIPTS_DIR)/load.tcl
load_design frozen.odb frozen.sdc

# The flow's cell list, which a session of its own does not read: without it
# the routing ECO's repair took an RVT delay cell as a wire buffer (381 ps
# of slew, the top's worst setup path after the ECO)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open [file join $::env(REPORTS_DIR) 5_4_eco.txt] w]
proc note {text} {
  puts "eco: $text"
  puts $::report $text
  flush $::report
}

# Parasitics of the routed database, from the extraction step
proc read_extracted {} {
  foreach corner [get_scenes] {
    read_spef -corner $corner [file join $::env(RESULTS_DIR) 5_4_eco.spef]
  }
}

set_propagated_clock [all_clocks]
read_extracted
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
note "frozen: setup [format %.1f $setup_before] ps, hold [format %.1f $hold_before] ps"

# Start cells and nets
set start_status [dict create]
set start_place [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  dict set start_place [$inst getName] [$inst getLocation]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

remove_fillers
global_route -start_incremental
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# Netlist edits
set ::eco_touched [dict create]
set ::eco_orphans {}

proc eco_find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the database"
  }
  return $inst
}

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "eco: no net $name in the database"
  }
  return $net
}

proc eco_net_of_pin {name pin} {
  set iterm [[eco_find_inst $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: $name/$pin has no net"
  }
  return [$iterm getNet]
}

proc eco_make_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  dict set ::eco_touched $name 1
}

# One tie cell of each kind serves the patch's constants
proc eco_constant {value} {
  set name [expr {$value ? "u_list_sel/eco_tie_high" : "u_list_sel/eco_tie_low"}]
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set master [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
    eco_make_cell $name $master
    eco_make_net $name
    set net [eco_net $name]
    [[eco_find_inst $name] findITerm [expr {$value ? "H" : "L"}]] connect $net
  }
  return $net
}

proc eco_make_cell {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  lappend ::eco_new_cells $inst
}

proc eco_connect {name pin net} {
  set iterm [[eco_find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  $iterm connect $net
  dict set ::eco_touched [$net getName] 1
}

# The register's old data net is left to the sweep
set ::eco_rewired [dict create]
proc eco_rewire {name pin net} {
  set iterm [[eco_find_inst $name] findITerm $pin]
  dict set ::eco_rewired "$name/$pin" 1
  set old [$iterm getNet]
  $iterm disconnect
  if {$old ne "NULL"} {
    lappend ::eco_orphans [$old getName]
    dict set ::eco_touched [$old getName] 1
  }
  $iterm connect $net
  dict set ::eco_touched [$net getName] 1
}

set ::eco_new_cells {}
source [file join $::env(RESULTS_DIR) patch.tcl]
note "patch: [llength $::eco_new_cells] cells added, [llength $::eco_orphans] register inputs rewired"

# Dead gates
# Starting from the rewired registers' old nets, a gate is removed once none
# of its outputs has a load, and its inputs' nets are looked at in turn.
proc has_load {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# Nets are held by name, since a net may come up again after it is gone.
set removed {}
set queue $::eco_orphans
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [has_load $net]} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
      continue
    }
    set dead 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_load [$iterm getNet]]} {
        set dead 0
      }
    }
    if {!$dead} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    foreach input $inputs {
      dict set ::eco_touched $input 1
      lappend queue $input
    }
  }
}
# Nets left without any connection go once global routing is closed:
# destroyed while it is open, they crashed its update (signal 11 in
# updateDirtyRoutes).
set removed_file [open [file join $::env(REPORTS_DIR) 5_4_eco_removed.txt] w]
puts $removed_file [join [lsort $removed] \n]
close $removed_file
note "sweep: [llength $removed] dead cells removed"

# Placement of the new cells
# Each starts at the mean of the placed cells that it connects to, which
# for the list selector lies beside the candidate SRAM; detailed placement
# then puts it on a free site, with every start cell locked.
proc connected_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [$neighbour getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

set candidate [$block findInst u_list_sel/u_candidates/u_macro]
set macro [$candidate getBBox]
set fallback [list [expr {[$macro xMax] + 6 * $dbu}] [expr {[$macro yMin] + 3 * $dbu}]]
set unplaced $::eco_new_cells
for {set round 0} {$round < 20 && [llength $unplaced] > 0} {incr round} {
  set waiting {}
  foreach inst $unplaced {
    set centre [connected_centre $inst]
    if {$centre eq ""} {
      lappend waiting $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
foreach inst $unplaced {
  $inst setLocation {*}$fallback
  $inst setPlacementStatus PLACED
}

# Repair on the new cells alone
# Start cells and nets are dont_touch, so that buffering and sizing stay on
# the patch's cells and the nets that the patch made.
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[dict exists $start_nets [$net getName]] && ![dict exists $::eco_touched [$net getName]]} {
    $net setDoNotTouch 1
  }
}
detailed_placement
estimate_parasitics -placement
repair_design_helper
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing_helper -setup
# Hold at the rewired registers
# Placement parasitics stand in for the extracted ones here, so hold is
# judged only at the registers that the patch rewired: repair_timing would
# also take on start endpoints (scan links) whose nets it may not touch. A
# rewired input under the margin gets a delay cell right before it.
set margin $::env(HOLD_SLACK_MARGIN)
set delay_cells 0
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set mended 0
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -slack_max $margin] {
    set pin [get_property $path endpoint]
    set iterm [sta::sta_to_db_pin $pin]
    if {![dict exists $::eco_rewired "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]} {
      continue
    }
    set location [[$iterm getInst] getLocation]
    if {[catch {insert_buffer -buffer_cell HB2xp67_ASAP7_75t_L -load_pins $pin \
      -location [lmap value $location {expr {$value / double($dbu)}}] \
      -buffer_name "u_list_sel/eco_hold_$delay_cells" -net_name "u_list_sel/eco_hold_net_$delay_cells"} message]} {
      note "hold: no delay cell before [get_full_name $pin]: $message"
      continue
    }
    incr delay_cells
    incr mended
  }
  if {$mended == 0} {
    break
  }
}
note "hold: $delay_cells delay cells before load pins"
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Cells the repair added join the touched nets
set added 0
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    continue
  }
  incr added
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set ::eco_touched [$net getName] 1
    }
  }
}

# Start cells must not have moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_place $name] && [$inst getLocation] ne [dict get $start_place $name]} {
    incr moved
    note "moved: $name"
  }
}

# Routing of the touched nets alone
# Their wires go, and global routing gives them guides. The detailed routing
# of these nets, with the wires beyond their region held, is
# flow/eco/route_nets.py; flow/eco/finish.tcl then fills and measures the
# result.
set rerouted {}
foreach name [dict keys $::eco_touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 0} {
    lappend rerouted $name
  }
}
global_route -end_incremental
foreach name [dict keys $::eco_touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

dict for {name old} $start_status {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED" && $old ne "LOCKED"} {
    $inst setPlacementStatus $old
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
set rerouted [nets_without_wires]

set cells_file [open [file join $::env(RESULTS_DIR) 5_4_eco_cells.txt] w]
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]] && ![string match FILLER* [$inst getName]]} {
    puts $cells_file [$inst getName]
  }
}
close $cells_file

set nets_file [open [file join $::env(RESULTS_DIR) 5_4_eco_nets.txt] w]
puts $nets_file [join $rerouted \n]
close $nets_file
write_db $::env(RESULTS_DIR)/5_4_eco_unrouted.odb
write_def $::env(RESULTS_DIR)/5_4_eco_unrouted.def

note "cells added $added, removed [llength $removed], start cells moved $moved, nets to route [llength $rerouted]"
note "frozen setup [format %.1f $setup_before] ps, hold [format %.1f $hold_before] ps"
close $report
puts "eco: done"
