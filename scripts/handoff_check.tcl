# Timing at the partition pins of the top, through the hand-off models or flat

fconfigure stdout -buffering line

proc fail {message} {
  puts stderr "handoff_check: $message"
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

# A command's warnings and errors fail the session, except those that match
# allowed. The kit's standard-cell Liberty gives warning 1212 on every read.
proc checked {what allowed script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$status} {
    fail "$what: $result"
  }
  foreach line [split $text \n] {
    if {[regexp {^(Warning|Error)} $line] && ($allowed eq "" || ![regexp $allowed $line])} {
      fail "$what: $line"
    }
  }
  return $text
}

set view [setting HANDOFF_CHECK_VIEW]
set mode [setting HANDOFF_CHECK_MODE]
set corner [setting HANDOFF_CHECK_CORNER]
set handoff [setting HANDOFF_CHECK_HANDOFF]
set out [setting HANDOFF_CHECK_OUT]
set partitions [setting HANDOFF_CHECK_PARTITIONS {u_row0 u_row1 u_row2 u_row3 u_outer}]
if {$view ni {models flat}} {
  fail "view $view is neither models nor flat"
}
if {$mode ni {func shift}} {
  fail "mode $mode is neither func nor shift"
}
set process [dict get {slow SS fast FF} $corner]
set name $view-$mode-$corner

# Liberty as flat timing reads it, the SEQ files without the condition on
# the clock gates' clock arc
set lib_dir [setting FLOW_HOME]/platforms/asap7/lib/NLDM
set seq_dir [setting FLAT_SEQ_LIBERTY]
if {![file isdirectory $seq_dir]} {
  fail "FLAT_SEQ_LIBERTY $seq_dir is no folder"
}
set release {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set folder [expr {$group eq "SEQ" ? $seq_dir : $lib_dir}]
    set files [glob -nocomplain $folder/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_[dict get $release $group].lib*]
    if {[llength $files] != 1} {
      fail "[llength $files] Liberty files for $group ${vt}VT $process"
    }
    checked [lindex $files 0] {^Warning 1212: } {read_liberty [lindex $files 0]}
  }
}
foreach sram {fakeram_256x64 fakeram7_64x28 fakeram7_128x64} {
  set file [readable $lib_dir/$sram.lib]
  checked $file {} {read_liberty $file}
}
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  fail "the session's time unit is [sta::unit_scale time] s, and the tables are in ps"
}

# Partition models, or the partitions' own netlists and parasitics
if {$view eq "models"} {
  foreach level {gcd_row gcd_outer} {
    set file [readable $handoff/$level/${level}_$corner.lib]
    checked $file {} {read_liberty $file}
  }
  set netlists [list [readable $handoff/garonne_gcd/garonne_gcd.v]]
  set parasitics [list {} [readable $handoff/garonne_gcd/garonne_gcd.spef]]
} else {
  set runs [setting HANDOFF_CHECK_RUNS]
  set row_run [setting HANDOFF_CHECK_ROW_RUN gcd_row]
  set top_run [setting HANDOFF_CHECK_TOP_RUN garonne_gcd]
  set netlists {}
  foreach folder [list $row_run gcd_outer $top_run] {
    lappend netlists [readable $runs/$folder/layout/final.v]
  }
  set parasitics [list {} [readable $runs/$top_run/parasitics/$process.spef]]
  foreach instance $partitions {
    set folder [expr {[string match u_outer* $instance] ? "gcd_outer" : $row_run}]
    lappend parasitics $instance [readable $runs/$folder/parasitics/$process.spef]
  }
}
foreach netlist $netlists {
  checked $netlist {} {read_verilog $netlist}
}
checked "link_design" {} {link_design garonne_gcd}

# Every leaf instance must have its cell, so that no partition or macro is a
# black box.
set leaves 0
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} {
    continue
  }
  incr leaves
  if {[get_property $instance liberty_cell] in {"" NULL}} {
    fail "[get_full_name $instance] ([get_property $instance ref_name]) has no Liberty cell"
  }
}
set expected [expr {$view eq "models" ? "leaf" : "hierarchical"}]
foreach instance $partitions {
  set found [get_cells -quiet $instance]
  if {[llength $found] != 1} {
    fail "no partition instance $instance"
  }
  set level [get_property $found ref_name]
  if {$level ni {gcd_row gcd_outer}} {
    fail "$instance is a $level, not a partition"
  }
  if {[get_property $found is_hierarchical] != ($view eq "flat")} {
    fail "$instance is not $expected in the $view view"
  }
  dict set levels $instance $level
}
puts "handoff_check: $leaves leaf instances linked, partitions $partitions"

foreach {path file} $parasitics {
  if {$path eq ""} {
    checked $file {} {read_spef $file}
  } else {
    checked $file {} {read_spef -path $path $file}
  }
}

# A driver without parasitics is accepted only where its net has no load,
# such as the dummy loads of the clock tree and the top's open cw_row pins.
set text [checked "parasitic annotation" {} {report_parasitic_annotation -report_unannotated}]
set section ""
set open_drivers 0
foreach line [split [string trimright $text] \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
    if {$section eq "partially unannotated" && $count > 0} {
      fail "$count drivers are partly without parasitics"
    }
    continue
  }
  if {$section ne "unannotated" || ![regexp {^ (\S+)$} $line -> pin_name]} {
    fail "parasitic annotation: cannot read '$line'"
  }
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    fail "parasitic annotation: no pin $pin_name"
  }
  set vertex [lindex [$pin vertices] 0]
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} {
      fail "$pin_name drives a load and has no parasitics"
    }
  }
  $edges finish
  incr open_drivers
}
if {$section eq ""} {
  fail "parasitic annotation: no count read"
}
puts "handoff_check: every driver with a load has parasitics ($open_drivers without a load)"

# The mode's constraints as handed off
set sdc [readable $handoff/garonne_gcd/garonne_gcd_$mode.sdc]
checked $sdc {} {read_sdc $sdc}
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_tns -max -digits 2

# Timing at one partition pin
# The flat net through the pin is read from the graph: its driver and those
# of its loads that are inside the partition (an input) or outside it (an
# output). In the models view the partition's pin is itself that driver or
# load. Slack is the worst at those loads, which every path through the pin
# reaches. For an input, arrival is taken at those loads; for an output,
# arrival and required time are taken at the driver, the required time from
# the paths through the pin alone.
proc property {pin key} {
  set value [get_property $pin $key]
  if {$value in {INF -INF}} {
    return ""
  }
  return $value
}

proc extreme {function values} {
  set values [lsearch -all -inline -not -exact $values ""]
  if {![llength $values]} {
    return ""
  }
  return [tcl::mathfunc::$function {*}$values]
}

proc net_ends {pin} {
  set driver ""
  set loads {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {![$other is_leaf] && ![$other is_top_level_port]} {
      continue
    }
    if {[$other is_driver]} {
      if {$driver ne ""} {
        fail "[get_full_name $pin] has the drivers [get_full_name $driver] and [get_full_name $other]"
      }
      set driver $other
    } elseif {[$other is_load]} {
      lappend loads $other
    }
  }
  $iterator finish
  return [list $driver $loads]
}

proc pin_group {level port} {
  if {[string match scan_* $port]} {
    return "$level scan_"
  }
  if {$port eq "rst_n"} {
    return "$level rst_n"
  }
  if {![regexp {^([a-z]+?)[0-9]*_} $port -> prefix]} {
    fail "$level port $port belongs to no interface group"
  }
  return "$level ${prefix}_"
}

proc pin_timing {instance port} {
  set pin [get_pins $instance/$port]
  set direction [get_property $pin direction]
  lassign [net_ends $pin] driver loads
  set inside {}
  set outside {}
  foreach load $loads {
    if {[string match $instance/* [get_full_name $load]]} {
      lappend inside $load
    } else {
      lappend outside $load
    }
  }
  set record [dict create direction $direction status timed setup_slack "" hold_slack "" \
    setup_arrival "" hold_arrival "" setup_required "" hold_required ""]
  if {$direction eq "input"} {
    set measured $inside
    set checked $inside
  } elseif {$direction eq "output"} {
    set measured [lrange $driver 0 0]
    set checked $outside
    if {$driver eq "" || ![string match $instance/* [get_full_name $driver]]} {
      fail "[get_full_name $pin] is an output without a driver inside the partition"
    }
  } else {
    fail "[get_full_name $pin] is an $direction pin"
  }
  if {![llength $checked]} {
    dict set record status [expr {$direction eq "input" ? "unused" : "open"}]
    return $record
  }
  foreach end [concat $measured $checked] {
    if {[sta::is_clock $end]} {
      dict set record status clock
      return $record
    }
    set value [sta::pin_sim_logic_value $end]
    if {$value in {0 1}} {
      dict set record status "constant $value"
      return $record
    }
  }
  if {$driver eq ""} {
    fail "[get_full_name $pin] is an input without a driver"
  }

  foreach side {setup hold} key {max min} {
    foreach edge {rise fall} {
      set slack($side,$edge) [extreme min [lmap end $checked {property $end slack_${key}_$edge}]]
      set arrival($side,$edge) [extreme $key [lmap end $measured {property $end arrival_${key}_$edge}]]
    }
    dict set record ${side}_slack [extreme min [list $slack($side,rise) $slack($side,fall)]]
    dict set record ${side}_arrival [extreme $key [list $arrival($side,rise) $arrival($side,fall)]]
  }
  if {$direction eq "output"} {
    set requireds {}
    foreach edge {rise fall} {
      if {$slack(setup,$edge) ne "" && $arrival(setup,$edge) ne ""} {
        lappend requireds [expr {$arrival(setup,$edge) + $slack(setup,$edge)}]
      }
    }
    dict set record setup_required [extreme min $requireds]
    set requireds {}
    foreach edge {rise fall} {
      if {$slack(hold,$edge) ne "" && $arrival(hold,$edge) ne ""} {
        lappend requireds [expr {$arrival(hold,$edge) - $slack(hold,$edge)}]
      }
    }
    dict set record hold_required [extreme max $requireds]
  }
  if {[dict get $record setup_slack] eq "" || [dict get $record hold_slack] eq ""} {
    dict set record status unconstrained
  }
  return $record
}

# Start and end of the worst path through a pin
proc path_ends {pin_name side} {
  set ends [find_timing_paths -through [get_pins $pin_name] -path_delay [dict get {setup max hold min} $side]]
  if {![llength $ends]} {
    return ""
  }
  set end [lindex $ends 0]
  return "[get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
}

proc number {value} {
  return [expr {$value eq "" ? "" : [format %.2f $value]}]
}

# Supply pins, by the partitions' LEF
# write_timing_model gives VDD and VSS as plain input pins, which the top
# leaves open, so they are listed apart and not timed.
set supplies {}
foreach level {gcd_row gcd_outer} {
  set file [readable $handoff/$level/$level.lef]
  set lef [open $file]
  set pin ""
  while {[gets $lef line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      continue
    }
    if {$pin ne "" && [regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} {
      dict set supplies $level $pin 1
    }
    if {[regexp {^\s*END\s+(\S+)} $line -> ended] && $ended eq $pin} {
      set pin ""
    }
  }
  close $lef
  if {![dict exists $supplies $level]} {
    fail "$file names no supply pin"
  }
}

# Every pin of every partition
set table [open $out/$name.csv w]
puts $table "instance,pin,group,direction,status,setup_slack,hold_slack,setup_arrival,hold_arrival,setup_required,hold_required,setup_path,hold_path"
set unconstrained {}
set rows {}
foreach instance $partitions {
  set level [dict get $levels $instance]
  set ports [lsort -dictionary [lmap pin [get_pins $instance/*] {$pin port_name}]]
  foreach port $ports {
    if {[dict exists $supplies $level $port]} {
      dict set rows $instance/$port [dict create group "$level supply" direction input status supply]
      continue
    }
    set record [pin_timing $instance $port]
    set group [expr {[dict get $record status] eq "clock" ? "$level clock" : [pin_group $level $port]}]
    if {[dict get $record status] eq "unconstrained"} {
      lappend unconstrained $instance/$port
    }
    dict set record group $group
    dict set rows $instance/$port $record
  }
}
puts "handoff_check: [llength $unconstrained] partition pins without setup or hold check: [lrange $unconstrained 0 9]"

# Paths
# The models view names the worst setup and hold path through every pin. The
# flat view, given the models view's table, names them at the pin of each
# group where the model is most optimistic, since a path search in the flat
# design takes about half a second.
set chosen {}
if {$view eq "flat" && [info exists ::env(HANDOFF_CHECK_MODELS)]} {
  set models [open [readable $::env(HANDOFF_CHECK_MODELS)]]
  gets $models
  set best {}
  while {[gets $models line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 13} {
      fail "$::env(HANDOFF_CHECK_MODELS): cannot read '$line'"
    }
    lassign $fields instance port group direction status setup_slack hold_slack
    if {$status ne "timed"} {
      continue
    }
    if {![dict exists $rows $instance/$port]} {
      fail "$instance/$port of the models view is no pin of the flat design"
    }
    foreach side {setup hold} model [list $setup_slack $hold_slack] {
      set flat [dict get $rows $instance/$port ${side}_slack]
      if {$model eq "" || $flat eq ""} {
        continue
      }
      set optimism [expr {$model - $flat}]
      if {![dict exists $best $group,$side] || $optimism > [lindex [dict get $best $group,$side] 0]} {
        dict set best $group,$side [list $optimism $instance/$port]
      }
    }
  }
  close $models
  dict for {key value} $best {
    dict set chosen [lindex $value 1] [lindex [split $key ,] end] 1
  }
}

dict for {pin_name record} $rows {
  regexp {^([^/]+)/(.+)$} $pin_name -> instance port
  foreach side {setup hold} {
    set path ""
    if {[dict get $record status] eq "timed" && ($view eq "models" || [dict exists $chosen $pin_name $side])} {
      set path [path_ends $pin_name $side]
    }
    dict set record ${side}_path $path
  }
  set fields [list $instance $port [dict get $record group] [dict get $record direction] [dict get $record status]]
  foreach key {setup_slack hold_slack setup_arrival hold_arrival setup_required hold_required} {
    lappend fields [expr {[dict exists $record $key] ? [number [dict get $record $key]] : ""}]
  }
  lappend fields [dict get $record setup_path] [dict get $record hold_path]
  puts $table [join $fields ,]
}
close $table

# Slew and load limits, flat
# Every cell pin over its Liberty max_transition or max_capacitance is
# listed, with the partition pin whose net it is on. Each partition pin gets
# the worst slew at the loads that it feeds (inside for an input, at the top
# for an output), with the limit there and the net's driver.
proc limit_violations {} {
  set text [checked "limit checks" {} {report_check_types -max_slew -max_capacitance -violators}]
  set violations {}
  set check ""
  foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance)$} $line -> check]} {
      continue
    }
    if {[regexp {^\s*$|^Pin\s+Limit\s+(Slew|Cap)\s+Slack$|^-+$} $line]} {
      continue
    }
    if {$check ne "" && [regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+) \(VIOLATED\)$} $line -> pin limit value slack]} {
      lappend violations [list $check $pin $limit $value $slack]
      continue
    }
    fail "limit checks: cannot read '$line'"
  }
  return $violations
}

proc slew_limit {pin} {
  set net [get_nets -of_objects $pin]
  sta::redirect_string_begin
  report_check_types -max_slew -net $net -max_count 10000 -verbose
  set text [sta::redirect_string_end]
  set name [get_full_name $pin]
  set current ""
  foreach line [split $text \n] {
    if {[regexp {^Pin (\S+) [v^]$} $line -> current]} {
      continue
    }
    if {$current eq $name && [regexp {^max slew\s+(\S+)$} $line -> limit]} {
      return $limit
    }
  }
  fail "no slew limit read for $name"
}

proc driver_name {driver} {
  if {$driver eq ""} {
    return ""
  }
  set name [get_full_name $driver]
  if {![$driver is_top_level_port]} {
    append name " ([get_property [get_cells -of_objects $driver] ref_name])"
  }
  return $name
}

if {$view eq "flat"} {
  set on_partition_net {}
  set slews [open $out/$name.slew.csv w]
  puts $slews "instance,pin,group,direction,slew,limit,load,driver"
  dict for {pin_name record} $rows {
    if {[dict get $record status] eq "supply"} {
      continue
    }
    regexp {^([^/]+)/(.+)$} $pin_name -> instance port
    lassign [net_ends [get_pins $pin_name]] driver loads
    set input [expr {[dict get $record direction] eq "input"}]
    if {$driver ne "" && (!$input || ![dict exists $on_partition_net [get_full_name $driver]])} {
      dict set on_partition_net [get_full_name $driver] $pin_name
    }
    set worst ""
    set worst_slew ""
    foreach load $loads {
      set load_name [get_full_name $load]
      set beyond [expr {[string match $instance/* $load_name] == $input}]
      # A net can pass through several partition pins, so a cell pin goes
      # with the pin on whose side it lies.
      if {$beyond || ![dict exists $on_partition_net $load_name]} {
        dict set on_partition_net $load_name $pin_name
      }
      if {[$load is_top_level_port] || !$beyond} {
        continue
      }
      set slew [property $load slew_max]
      if {$slew ne "" && ($worst_slew eq "" || $slew > $worst_slew)} {
        set worst $load
        set worst_slew $slew
      }
    }
    if {$worst eq ""} {
      continue
    }
    puts $slews [join [list $instance $port [dict get $record group] [dict get $record direction] \
      [number $worst_slew] [number [slew_limit $worst]] [get_full_name $worst] [driver_name $driver]] ,]
  }
  close $slews

  set limits [open $out/$name.limits.csv w]
  puts $limits "check,pin,limit,value,slack,partition_pin,driver"
  foreach violation [limit_violations] {
    lassign $violation check pin_name limit value slack
    set partition_pin [expr {[dict exists $on_partition_net $pin_name] ? [dict get $on_partition_net $pin_name] : ""}]
    lassign [net_ends [get_pins $pin_name]] driver
    puts $limits [join [list $check $pin_name $limit $value $slack $partition_pin [driver_name $driver]] ,]
  }
  close $limits
}

# Clock arrival at the partitions' budget reference pins, for the budget use
if {$view eq "flat"} {
  set references [open $out/$name.references.csv w]
  puts $references "instance,reference_pin,early,late"
  foreach instance $partitions {
    set level [dict get $levels $instance]
    set file [readable $handoff/$level/${level}_${mode}_budgets.csv]
    set budgets [open $file]
    gets $budgets
    set seen {}
    while {[gets $budgets line] >= 0} {
      set fields [split $line ,]
      if {[llength $fields] != 7} {
        fail "$file: cannot read '$line'"
      }
      set reference [lindex $fields 3]
      if {$reference eq "" || [dict exists $seen $reference]} {
        continue
      }
      dict set seen $reference 1
      set pin [get_pins -quiet $instance/$reference]
      if {[llength $pin] != 1} {
        fail "$file: no reference pin $instance/$reference"
      }
      set early [property $pin arrival_min_rise]
      set late [property $pin arrival_max_rise]
      if {$early eq "" || $late eq ""} {
        fail "no clock arrives at $instance/$reference"
      }
      puts $references [join [list $instance $reference [number $early] [number $late]] ,]
    }
    close $budgets
  }
  close $references
}
puts "handoff_check: $name written, [dict size $rows] partition pins"
