# Marker round of an ECO's routing: the nets of the first round's last
# markers lose their wires, to be routed again by flow/eco/route_nets.py in
# a region of their own
#
#   openroad -no_init -exit flow/eco/rip_markers.tcl
#
# Environment: ECO_IN (the first round's routed database), ECO_DRC (its
# marker report), ECO_OUT (prefix of the outputs: .odb and .def without the
# marker nets' wires, _nets.txt naming them). A marker that names no signal
# net stops the script, since no routing can remove it; an empty report
# gives an empty list. The report must exist.

read_db $::env(ECO_IN)
set block [ord::get_db_block]
if {![file exists $::env(ECO_DRC)]} {
  puts "rip_markers: no marker report $::env(ECO_DRC)"
  exit 1
}
set handle [open $::env(ECO_DRC)]
set text [read $handle]
close $handle

set names [dict create]
set markers 0
foreach line [split $text \n] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
    continue
  }
  if {![string match "srcs:*" [string trim $line]]} {
    continue
  }
  set signal 0
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    # The database keeps the escapes of bracketed names (g_lane\[1\]...),
    # and the report may give them with or without
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set name [string map {\\ {}} $name]
      set net [$block findNet $name]
    }
    if {$net eq "NULL"} {
      puts "rip_markers: no net $name in $::env(ECO_IN)"
      exit 1
    }
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    dict set names $name $net
    set signal 1
  }
  if {!$signal} {
    puts "rip_markers: a marker names no signal net: [string trim $line]"
    exit 1
  }
}

foreach name [dict keys $names] {
  set wire [[dict get $names $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
write_db $::env(ECO_OUT).odb
write_def $::env(ECO_OUT).def
set handle [open $::env(ECO_OUT)_nets.txt w]
puts -nonewline $handle [join [dict keys $names] \n]
close $handle
puts "rip_markers: $markers markers, [dict size $names] nets to route again: [join [dict keys $names] {, }]"
puts "rip_markers: done"
