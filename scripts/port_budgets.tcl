# Port budget table of one level and mode, from the SDC that the timer wrote
#
# tclsh scripts/port_budgets.tcl WRITTEN_SDC PORTS TABLE, where PORTS holds
# one "name direction" line for each port.

lassign $argv sdc_file ports_file table_file
if {$table_file eq ""} {
  error "usage: tclsh port_budgets.tcl WRITTEN_SDC PORTS TABLE"
}

set ports [open $ports_file]
set directions {}
foreach line [split [string trim [read $ports]] \n] {
  lassign $line name direction
  if {[llength $line] != 2 || $direction ni {input output inout}} {
    error "port_budgets: $ports_file: cannot read '$line'"
  }
  dict set directions $name $direction
}
close $ports

# The written SDC is evaluated in a safe interpreter in which every command
# it may hold is known. A command outside that list fails the table, so a
# constraint on a port is never passed over unread.
set reader [interp create -safe]
foreach command [$reader eval {info commands}] {
  $reader hide $command
}
foreach command {
  current_design create_clock create_generated_clock set_clock_uncertainty
  set_propagated_clock set_clock_latency set_clock_transition set_clock_groups
  set_clock_gating_check set_multicycle_path set_load
  set_driving_cell set_input_transition set_timing_derate set_max_transition
  set_max_capacitance set_max_fanout set_disable_timing set_min_pulse_width
  set_ideal_network set_logic_zero set_logic_one set_operating_conditions
} {
  $reader alias $command ignore
}
proc ignore {args} {}

# Object lists carry their kind. write_sdc joins lists of two kinds with
# list, so a member of such a list is an object list again.
foreach kind {ports pins clocks cells nets lib_cells lib_pins} {
  $reader alias get_$kind object $kind
}
$reader alias list object objects
proc object {kind args} {
  set names {}
  foreach word $args {
    if {$kind ne "objects" && [string match -* $word]} {
      error "get_$kind $word is not read"
    }
    lappend names {*}[expr {$kind eq "objects" ? [list $word] : $word}]
  }
  return [list $kind $names]
}

# Every {kind name} pair of an object list
proc members {object} {
  lassign $object kind names
  if {$kind ni {ports pins clocks cells nets lib_cells lib_pins objects}} {
    error "'$object' is no object list"
  }
  if {$kind ne "objects"} {
    return [lmap name $names {list $kind $name}]
  }
  set found {}
  foreach member $names {
    lappend found {*}[members $member]
  }
  return $found
}

proc single {kind object} {
  set found [members $object]
  if {[llength $found] != 1 || [lindex $found 0 0] ne $kind} {
    error "expected one of $kind, found {$found}"
  }
  return [lindex $found 0 1]
}

proc port_names {object} {
  set names {}
  foreach member [members $object] {
    lassign $member kind name
    if {$kind eq "ports"} {
      lappend names $name
    }
  }
  return $names
}

# Delays at ports, keyed by port and clock
set budgets {}
foreach command {set_input_delay set_output_delay} {
  $reader alias $command port_delay $command
}
proc port_delay {command delay args} {
  global budgets directions
  if {![string is double -strict $delay]} {
    error "$command: delay '$delay' is no number"
  }
  set clock ""
  set reference ""
  set edges {rise fall}
  set sides {max min}
  set clock_edge rise
  set targets [lindex $args end]
  set index 0
  set options [lrange $args 0 end-1]
  while {$index < [llength $options]} {
    set option [lindex $options $index]
    switch -- $option {
      -clock {
        set clock [single clocks [lindex $options [incr index]]]
      }
      -reference_pin {
        set reference [single pins [lindex $options [incr index]]]
      }
      -clock_fall {
        set clock_edge fall
      }
      -rise - -fall {
        set edges [string range $option 1 end]
      }
      -max - -min {
        set sides [string range $option 1 end]
      }
      -add_delay {}
      default {
        error "$command: option $option is not read"
      }
    }
    incr index
  }
  set names {}
  foreach member [members $targets] {
    lassign $member kind name
    if {$kind ne "ports" || ![dict exists $directions $name]} {
      error "$command on $kind $name, which is no port of the level"
    }
    set direction [dict get $directions $name]
    if {$direction ne "inout" && "set_${direction}_delay" ne $command} {
      error "$command on the $direction $name"
    }
    lappend names $name
  }
  if {$clock_edge eq "fall"} {
    set clock "$clock (fall)"
  }
  foreach port $names {
    foreach side $sides {
      foreach edge $edges {
        dict set budgets $port [list $clock $reference] $side $edge $delay
      }
    }
  }
}

# Notes on ports: clock sources, case analysis, bounds and exceptions
set notes {}
proc note {port text} {
  global notes
  dict lappend notes $port $text
}

$reader alias create_clock clock_source
proc clock_source {args} {
  set name ""
  set index 0
  while {$index < [llength $args]} {
    set word [lindex $args $index]
    switch -- $word {
      -name {
        set name [lindex $args [incr index]]
      }
      -period - -waveform - -comment {
        incr index
      }
      -add {}
      default {
        if {[string match -* $word]} {
          error "create_clock: option $word is not read"
        }
        foreach port [port_names $word] {
          note $port "clock $name"
        }
      }
    }
    incr index
  }
}

$reader alias set_case_analysis case_value
proc case_value {value object} {
  foreach port [port_names $object] {
    note $port "case $value"
  }
}

foreach command {set_max_delay set_min_delay set_false_path} {
  $reader alias $command path_exception $command
}
proc path_exception {command args} {
  set words $args
  set kind "false path"
  if {$command ne "set_false_path"} {
    set limit [lindex $words end]
    if {![string is double -strict $limit]} {
      error "$command: limit '$limit' is no number"
    }
    set kind [format "%s %.1f" [string range $command 4 end] $limit]
    set words [lrange $words 0 end-1]
  }
  set ends {}
  set index 0
  while {$index < [llength $words]} {
    set word [lindex $words $index]
    switch -regexp -- $word {
      {^-(rise_|fall_)?(from|to)$} {
        foreach port [port_names [lindex $words [incr index]]] {
          lappend ends $port [string trimleft $word -]
        }
      }
      {^-(rise_|fall_)?through$} {
        incr index
      }
      {^-(setup|hold)$} {
        set kind "[string range $word 1 end] $kind"
      }
      {^-(rise|fall|ignore_clock_latency|reset_path)$} {}
      default {
        error "$command: option $word is not read"
      }
    }
    incr index
  }
  foreach {port end} $ends {
    note $port "$kind $end"
  }
}

# One command at a time, so that a failure names its line
set sdc [open $sdc_file]
set number 0
set command ""
while {[gets $sdc line] >= 0} {
  incr number
  if {$command eq ""} {
    set first $number
  }
  append command $line \n
  if {![info complete $command] || [string index $line end] eq "\\"} {
    continue
  }
  if {[catch {$reader eval $command} message]} {
    error "port_budgets: $sdc_file line $first: $message"
  }
  set command ""
}
close $sdc
if {[string trim $command] ne ""} {
  error "port_budgets: $sdc_file ends inside the command of line $first"
}

# Table: one row per port and clock, delays in ps
proc delays {port entry side} {
  if {![dict exists $entry $side]} {
    return ""
  }
  if {[dict size [dict get $entry $side]] != 2} {
    error "port_budgets: $port has a $side delay for one data edge only"
  }
  set rise [dict get $entry $side rise]
  set fall [dict get $entry $side fall]
  if {$rise == $fall} {
    return [format %.1f $rise]
  }
  return [format "%.1f/%.1f" $rise $fall]
}

set table [open $table_file w]
puts $table "port,direction,clock,reference_pin,max_ps,min_ps,notes"
foreach port [lsort -dictionary [dict keys $directions]] {
  set direction [dict get $directions $port]
  set text [expr {[dict exists $notes $port] ? [join [dict get $notes $port] "; "] : ""}]
  if {![dict exists $budgets $port]} {
    puts $table [join [list $port $direction "" "" "" "" $text] ,]
    continue
  }
  dict for {key entry} [dict get $budgets $port] {
    lassign $key clock reference
    puts $table [join [list $port $direction $clock $reference [delays $port $entry max] [delays $port $entry min] $text] ,]
  }
}
close $table
puts "port_budgets: [dict size $budgets] of [dict size $directions] ports with delays, $table_file"
