# Flat timing of the whole hierarchy in sta, one mode and corner a session
#
# sta -no_splash -exit scripts/flat_timing.tcl, with FLAT_MODE (func or
# shift), FLAT_CORNER (slow or fast), FLAT_RUNS (the folder that holds each
# level's sign-off run: LEVEL/layout/final.v and LEVEL/parasitics/SS.spef or FF.spef)
# and FLAT_REPORT (the report file); FLAT_PARTITIONS names the partition
# instances (default u_row0 to u_row3 and u_outer). FLAT_ROW_RUN and
# FLAT_TOP_RUN name the row's and the top's run folders in FLAT_RUNS
# (default gcd_row and garonne_gcd; gcd_row_eco and garonne_gcd_eco for the
# late ECO). FLAT_SEQ_LIBERTY names the folder of the corrected SEQ Liberty
# files.

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set runs $::env(FLAT_RUNS)
set report $::env(FLAT_REPORT)
set ::env(SIGNOFF_MODE) $mode

# Liberty: every Vt of the standard cells, and the SRAMs' typical views
# The SEQ files come from FLAT_SEQ_LIBERTY, where scripts/seq_liberty.py
# writes them without the condition on the clock gates' clock arc. With the
# kit's own files sta loses the rising clock edge at every gate once scan_en
# is held high, as in shift mode.
set process [dict get {slow SS fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
if {![info exists ::env(FLAT_SEQ_LIBERTY)] || ![file isdirectory $::env(FLAT_SEQ_LIBERTY)]} {
  error "flat_timing: FLAT_SEQ_LIBERTY does not name the folder of the corrected SEQ Liberty files"
}
set seq_dir $::env(FLAT_SEQ_LIBERTY)
# The platform's releases of each group (the kit also ships a later SIMPLE
# RVT FF file, which the flow does not read)
set release {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set folder [expr {$group eq "SEQ" ? $seq_dir : $lib_dir}]
    set files [glob -nocomplain $folder/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_[dict get $release $group].lib*]
    if {[llength $files] != 1} {
      error "flat_timing: [llength $files] Liberty files for $group ${vt}VT $process"
    }
    read_liberty [lindex $files 0]
  }
}
foreach sram {fakeram_256x64 fakeram7_64x28 fakeram7_128x64} {
  read_liberty $lib_dir/$sram.lib
}

# Netlists and parasitics, each partition instance with its own copy
set row_run gcd_row
if {[info exists ::env(FLAT_ROW_RUN)]} {
  set row_run $::env(FLAT_ROW_RUN)
}
set top_run garonne_gcd
if {[info exists ::env(FLAT_TOP_RUN)]} {
  set top_run $::env(FLAT_TOP_RUN)
}
foreach folder [list $row_run gcd_outer $top_run] {
  foreach file [list layout/final.v parasitics/$process.spef] {
    if {![file readable $runs/$folder/$file]} {
      error "flat_timing: cannot read $runs/$folder/$file"
    }
  }
  read_verilog $runs/$folder/layout/final.v
}
link_design garonne_gcd

read_spef $runs/$top_run/parasitics/$process.spef
foreach instance {u_row0 u_row1 u_row2 u_row3} {
  read_spef -path $instance $runs/$row_run/parasitics/$process.spef
}
read_spef -path u_outer $runs/gcd_outer/parasitics/$process.spef

# The top's constraints, with the tree built
# Port budgets count from the mean clock arrival at the top's own
# registers, as in the top's sign-off, where the partitions are macros.
# While the SDC is read, all_registers leaves the partitions' registers out,
# and the reference pins that it picks must be the top's.
set partitions {u_row0 u_row1 u_row2 u_row3 u_outer}
if {[info exists ::env(FLAT_PARTITIONS)]} {
  set partitions $::env(FLAT_PARTITIONS)
}
set ::flat_left_out 0
rename sta::all_registers sta::flat_all_registers
proc sta::all_registers {args} {
  set kept {}
  foreach object [sta::flat_all_registers {*}$args] {
    set name [get_full_name $object]
    if {[lsearch -exact $::partitions [lindex [split $name /] 0]] >= 0} {
      incr ::flat_left_out
    } else {
      lappend kept $object
    }
  }
  return $kept
}

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

rename sta::all_registers {}
rename sta::flat_all_registers sta::all_registers
if {$::flat_left_out == 0} {
  error "flat_timing: no register of [join $partitions {, }] was left out of the port budgets' reference"
}
foreach key [array names ::clock_arrival::chosen] {
  set pin_name [lindex [split $key ,] 1]
  if {[lsearch -exact $partitions [lindex [split $pin_name /] 0]] >= 0} {
    error "flat_timing: port budgets refer to $pin_name, inside a partition"
  }
  puts "flat_timing: port budgets of [lindex [split $key ,] 0] refer to $pin_name"
}

# Results
set out [open $report w]
puts $out "flat timing: mode $mode, corner $corner"
puts $out "runs: $runs/$top_run, $runs/$row_run (u_row0 to u_row3), $runs/gcd_outer"
puts $out "SEQ Liberty: $seq_dir"
close $out
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report

# Register clock pins that one edge of the clock or both fail to reach, by
# level
set registers {}
set missing [dict create rise {} fall {}]
foreach pin [all_registers -clock_pins] {
  set owner [lindex [split [get_full_name $pin] /] 0]
  if {$owner ni $partitions} {
    set owner garonne_gcd
  }
  dict incr registers $owner
  foreach edge {rise fall} {
    dict update missing $edge counts {
      dict incr counts $owner [expr {[get_property $pin arrival_max_$edge] in {INF -INF ""}}]
    }
  }
}
set out [open $report a]
puts $out "register clock pins without a rising or falling clock edge"
puts $out [format "%-12s %10s %8s %8s" level registers "no rise" "no fall"]
dict for {owner count} $registers {
  puts $out [format "%-12s %10d %8d %8d" $owner $count [dict get $missing rise $owner] [dict get $missing fall $owner]]
}
puts $out [format "%-12s %10d %8d %8d" all [tcl::mathop::+ {*}[dict values $registers]] \
  [tcl::mathop::+ {*}[dict values [dict get $missing rise]]] [tcl::mathop::+ {*}[dict values [dict get $missing fall]]]]
close $out
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay max -fields {slew cap input_pins} -digits 1 > $report.setup_path
report_checks -path_delay min -fields {slew cap input_pins} -digits 1 > $report.hold_path

# Fail on a register clock pin that misses an edge, because none of its
# checks on that edge is made.
set unclocked [expr {[tcl::mathop::+ {*}[dict values [dict get $missing rise]]] \
  + [tcl::mathop::+ {*}[dict values [dict get $missing fall]]]}]
if {$unclocked} {
  error "flat_timing: $unclocked register clock pin edges without a clock, see $report"
}
