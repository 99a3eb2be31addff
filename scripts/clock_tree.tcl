# Clock arrival and skew of one level's sign-off run, one corner a session

fconfigure stdout -buffering line

proc fail {message} {
  puts stderr "clock_tree: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

proc readable {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  return $path
}

set design [setting CLOCK_TREE_DESIGN]
set run [setting CLOCK_TREE_RUN]
set corner [setting CLOCK_TREE_CORNER]
set report [setting CLOCK_TREE_REPORT]
set sdc [setting CLOCK_TREE_SDC constraints/$design.sdc]
if {$corner ni {SS TT FF}} {
  fail "corner $corner is none of SS, TT, FF"
}

# The partitions' own runs, at the top
set partition_runs {}
if {$design eq "garonne_gcd"} {
  dict set partition_runs gcd_row [setting CLOCK_TREE_ROW_RUN]
  dict set partition_runs gcd_outer [setting CLOCK_TREE_OUTER_RUN]
} elseif {$design ni {gcd_row gcd_outer}} {
  fail "unknown design $design"
}

set netlists [list [readable $run/layout/final.v]]
dict for {module folder} $partition_runs {
  lappend netlists [readable $folder/layout/final.v]
  readable $folder/parasitics/$corner.spef
}
readable $run/parasitics/$corner.spef
readable $sdc

# Liberty as flat timing reads it, the SEQ files from FLAT_SEQ_LIBERTY
set lib_dir [setting FLOW_HOME]/platforms/asap7/lib/NLDM
set seq_dir [setting FLAT_SEQ_LIBERTY]
if {![file isdirectory $seq_dir]} {
  fail "FLAT_SEQ_LIBERTY $seq_dir is no folder"
}
set release {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set folder [expr {$group eq "SEQ" ? $seq_dir : $lib_dir}]
    set files [glob -nocomplain $folder/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_[dict get $release $group].lib*]
    if {[llength $files] != 1} {
      fail "[llength $files] Liberty files for $group ${vt}VT $corner"
    }
    read_liberty [lindex $files 0]
  }
}
foreach sram {fakeram_256x64 fakeram7_64x28 fakeram7_128x64} {
  read_liberty [readable $lib_dir/$sram.lib]
}

# Netlists and parasitics
# At the top every partition instance gets its own run's parasitics.
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $design
read_spef $run/parasitics/$corner.spef

set partitions {}
dict for {module folder} $partition_runs {
  set instances [get_cells -quiet -filter "ref_name == $module" *]
  if {![llength $instances]} {
    fail "$design has no instance of $module"
  }
  foreach instance $instances {
    set name [get_full_name $instance]
    read_spef -path $name $folder/parasitics/$corner.spef
    lappend partitions $name
  }
}

# Constraints of the level in func mode, with the tree propagated
# The OCV derates are removed so that arrivals are the tree's own delays.
set ::env(SIGNOFF_MODE) func
read_sdc $sdc
set_propagated_clock [all_clocks]
unset_timing_derate

set clocks [lmap clock [all_clocks] { get_full_name $clock }]
if {[info exists ::env(CLOCK_TREE_CLOCKS)] && $::env(CLOCK_TREE_CLOCKS) ne ""} {
  foreach clock $::env(CLOCK_TREE_CLOCKS) {
    if {$clock ni $clocks} {
      fail "unknown clock $clock (the SDC defines [join $clocks {, }])"
    }
  }
  set clocks $::env(CLOCK_TREE_CLOCKS)
}

# Arrivals are read only after a full timing update. Reading a pin's
# arrival first in a flat session of the top crashed sta.
sta::redirect_string_begin
report_worst_slack -max
sta::redirect_string_end

# Active edge of each register or SRAM cell, from its clock-to-output arc
set ::active_edges {}
proc active_edge {pin} {
  set cell [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
  if {![dict exists $::active_edges $cell]} {
    sta::redirect_string_begin
    report_edges -from $pin
    set text [sta::redirect_string_end]
    if {![regexp {Reg Clk to Q\s*\n(?:\s*Condition:[^\n]*\n)?\s*([v^]) ->} $text -> mark]} {
      fail "no clock-to-output edge read for $cell at [get_full_name $pin]"
    }
    dict set ::active_edges $cell [expr {$mark eq "^" ? "rise" : "fall"}]
  }
  return [dict get $::active_edges $cell]
}

# Late arrival of the active edge in ps, from that edge of the clock
proc arrival {pin clock} {
  set edge [active_edge $pin]
  set value [get_property $pin arrival_max_$edge]
  if {![string is double -strict $value]} {
    fail "arrival at [get_full_name $pin] reads '$value'"
  }
  return [expr {$value - [sta::time_sta_ui [[sta::find_clock $clock] time $edge]]}]
}

proc reaches {pin clock} {
  expr {$clock in [lmap found [get_property $pin clocks] { get_full_name $found }]}
}

proc group_line {label values} {
  set count [llength $values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  format "%-18s %9d %8.1f %8.1f %8.1f %8.1f" $label $count $low $mean $high [expr {$high - $low}]
}

# SRAMs of the level itself, not those inside a partition
set srams {}
foreach lib_cell [get_lib_cells */*] {
  if {![get_property $lib_cell is_memory]} continue
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == [get_name $lib_cell]" *] {
    set name [get_full_name $cell]
    if {[lindex [split $name /] 0] in $partitions} continue
    lappend srams $name
  }
}

set out [open $report w]
puts $out "clock tree of $design at $corner, func mode"
puts $out "run: $run"
dict for {module folder} $partition_runs {
  puts $out "$module: $folder"
}
puts $out "Late arrival of each register's active clock edge in ps, propagated, without OCV derates."
if {[llength $partitions]} {
  puts $out "A partition pin's arrival is read at the first cells that it drives inside the instance."
}

foreach clock $clocks {
  set period [get_property [get_clocks $clock] period]
  set groups [dict create own {}]
  foreach instance $partitions {
    dict set groups $instance {}
  }
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] is_memory]} continue
    set owner [lindex [split [get_full_name $pin] /] 0]
    if {$owner ni $partitions} {
      set owner own
    }
    dict lappend groups $owner [arrival $pin $clock]
  }

  set all {}
  dict for {group values} $groups {
    lappend all {*}$values
  }
  if {![llength $all]} {
    fail "clock $clock reaches no register of $design"
  }

  puts $out ""
  puts $out "clock $clock, period [format %.0f $period] ps"
  puts $out [format "%-18s %9s %8s %8s %8s %8s" group registers min mean max skew]
  dict for {group values} $groups {
    if {![llength $values]} continue
    set label [expr {$group eq "own" ? "$design" : $group}]
    puts $out [group_line $label $values]
  }
  if {[llength $all] > [llength [dict get $groups own]]} {
    puts $out [group_line "all levels" $all]
  }

  # Partition clock pins: the first cells inside each instance, which its
  # own run times from the pin
  set pin_lines {}
  foreach instance $partitions {
    set entry {}
    foreach pin [get_pins -quiet -of_objects [get_nets $instance/clk]] {
      if {[get_property $pin direction] ne "input" || [get_property $pin is_hierarchical]} continue
      if {![reaches $pin $clock]} continue
      set time [get_property $pin arrival_max_rise]
      if {![string is double -strict $time]} {
        fail "arrival at [get_full_name $pin] reads '$time'"
      }
      lappend entry $time
    }
    if {[llength $entry]} {
      lappend pin_lines [format "%-38s %8.1f %8.1f" $instance/clk [tcl::mathfunc::min {*}$entry] [tcl::mathfunc::max {*}$entry]]
    } elseif {$clock eq "clk"} {
      fail "no cell inside $instance is clocked from its pin clk"
    }
  }
  if {[llength $pin_lines]} {
    puts $out ""
    puts $out [format "%-38s %8s %8s" "partition pin" earliest latest]
    foreach line $pin_lines {
      puts $out $line
    }
  }

  set sram_lines {}
  foreach name $srams {
    set pin [get_pins $name/clk]
    if {![reaches $pin $clock]} continue
    lappend sram_lines [format "%-38s %8.1f" $name [arrival $pin $clock]]
  }
  if {[llength $sram_lines]} {
    puts $out ""
    puts $out [format "%-38s %8s" "SRAM clock pin" arrival]
    foreach line $sram_lines {
      puts $out $line
    }
  }
}
close $out
puts "clock_tree: wrote $report"
