# Probe: setup or hold at the SRAM macros' input pins of one level, from the
# level's sign-off run (its final netlist and extracted parasitics), under a
# given SDC. It shows what the SRAM derate does to those checks, by running
# the same database under two SDCs; it prints figures and passes or fails
# nothing.
#
# sta -no_splash -exit scripts/sram_checks.tcl, with
#   PROBE_LEVEL        gcd_row, gcd_outer or garonne_gcd
#   PROBE_RUN          the level's sign-off run folder (layout/final.v,
#                      parasitics/SS.spef and FF.spef)
#   PROBE_SDC          the SDC to read
#   PROBE_MODE         func or shift
#   PROBE_CORNER       slow (setup is reported) or fast (hold)
#   PROBE_SEQ_LIBERTY  folder of the corrected SEQ Liberty files
#                      (scripts/seq_liberty.py)
#   PROBE_MACRO_LIBS   the partitions' Liberty views for the corner (top only)
#   PROBE_OUT          report file
#   FLOW_HOME          the flow, for the kit's Liberty

set level $::env(PROBE_LEVEL)
set run $::env(PROBE_RUN)
set mode $::env(PROBE_MODE)
set corner $::env(PROBE_CORNER)
set report $::env(PROBE_OUT)
set ::env(SIGNOFF_MODE) $mode

# Liberty as in scripts/flat_timing.tcl: every Vt, the SRAMs' typical views
set process [dict get {slow SS fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set seq_dir $::env(PROBE_SEQ_LIBERTY)
set release {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set folder [expr {$group eq "SEQ" ? $seq_dir : $lib_dir}]
    set files [glob -nocomplain $folder/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_[dict get $release $group].lib*]
    if {[llength $files] != 1} {
      error "sram_checks: [llength $files] Liberty files for $group ${vt}VT $process"
    }
    read_liberty [lindex $files 0]
  }
}
foreach sram {fakeram_256x64 fakeram7_64x28 fakeram7_128x64} {
  read_liberty $lib_dir/$sram.lib
}
if {[info exists ::env(PROBE_MACRO_LIBS)]} {
  foreach lib $::env(PROBE_MACRO_LIBS) {
    read_liberty $lib
  }
}

read_verilog $run/layout/final.v
link_design $level
read_spef $run/parasitics/$process.spef
set ::clock_tree_built 1
read_sdc $::env(PROBE_SDC)

# Every input pin of every SRAM but its clock
set pins {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
      lappend pins $pin
    }
  }
}
if {[llength $pins] == 0} {
  error "sram_checks: no SRAM input pin in $level"
}

set check [expr {$corner eq "slow" ? "max" : "min"}]
set worst ""
set worst_slack 1e30
set unconstrained 0
foreach pin $pins {
  set slack [get_property $pin slack_$check]
  if {$slack in {INF -INF ""} || abs($slack) > 1e20} {
    incr unconstrained
    continue
  }
  if {$slack < $worst_slack} {
    set worst_slack $slack
    set worst $pin
  }
}
set out [open $report w]
puts $out "sram_checks: $level, mode $mode, corner $corner, SDC $::env(PROBE_SDC)"
puts $out "SRAM input pins: [llength $pins], without a $check check: $unconstrained"
if {$worst ne ""} {
  puts $out [format "worst %s slack at an SRAM input: %.1f ps at %s" \
    [expr {$check eq "max" ? "setup" : "hold"}] $worst_slack [get_full_name $worst]]
}
close $out
if {$worst ne ""} {
  report_checks -to $worst -path_delay $check -format full_clock_expanded -digits 2 >> $report
}
