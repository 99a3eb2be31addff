# Marker round of the row's late ECO in the routed database itself
#
#   openroad -no_init -exit flow/eco/clean_db.tcl
#
# The nets that ECO_NETS names (one a line) lose their wires and the router
# routes them again with every other wire of the row kept as a routed wire:
# in its first three passes it routes the nets without wires and takes no
# kept wire up; later passes (ECO_CLEAN_END_ITER) repair its markers, and
# take up kept wires around them. No net is held as special wires: the router
# applies end-of-line rules wrongly against special wires and no
# corner-spacing rule at all (in trial eco-l, a round in a scratch copy with
# the nets beyond its region held, 1,673 of the first pass's 1,693 markers
# lay between a routed and a held wire, and 151 of the 158 corner-spacing
# markers that it left), and such wires were all that sign-off failed in
# trial eco-j.
# Environment: ECO_IN (a routed database), ECO_NETS, ECO_OUT (the routed
# result), ECO_DRC (the router's marker report), ECO_THREADS,
# ECO_SIGNAL_LAYERS and ECO_CLOCK_LAYERS (M2-M6 unless set), and
# ECO_CLEAN_END_ITER (the router's last pass, 2 unless set: later passes
# take up wires around every marker that the router counts, kept wires
# too).
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set handle [open $::env(ECO_NETS)]
set names [lsort -unique [lsearch -all -inline -not [split [read $handle] \n] {}]]
close $handle
if {![llength $names]} {
  puts "clean_db: no net in $::env(ECO_NETS)"
  exit 1
}
set nets {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    puts "clean_db: no signal net $name"
    exit 1
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend nets $net
}
puts "clean_db: [llength $nets] nets to route again: [join $names {, }]"
set_thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 4}]
set layers [expr {[info exists ::env(ECO_SIGNAL_LAYERS)] ? $::env(ECO_SIGNAL_LAYERS) : "M2-M6"}]
set clock_layers [expr {[info exists ::env(ECO_CLOCK_LAYERS)] ? $::env(ECO_CLOCK_LAYERS) : $layers}]
set_routing_layers -signal $layers -clock $clock_layers
# A kept wire whose end meets its pin on a gcell line, with every access
# point of the pin's class on the other side, stops the router (DRT-1231)
# as soon as a worker's box has that line as an edge (trial eco-m: a scan
# enable net of 35 pins). flow/eco/stray_access.py finds such nets ahead of
# each round; should the router stop all the same, that net's name goes to
# ECO_NETS.more, and the script ends with status 3 so that
# flow/eco/clean_rounds.sh runs it again with the net among those routed
# again.
set route_log $::env(ECO_DRC).log
if {[catch {tee -file $route_log [list detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter [expr {[info exists ::env(ECO_CLEAN_END_ITER)] ? $::env(ECO_CLEAN_END_ITER) : 2}] -verbose 1]} message]} {
  set handle [open $route_log]
  set text [read $handle]
  close $handle
  if {[regexp {Pin (\S+) does not have access point} $text -> pin]} {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$slash - 1}]]]]
    }
    if {$inst ne "NULL" && [$inst findITerm [string range $pin [expr {$slash + 1}] end]] ne "NULL"} {
      set handle [open $::env(ECO_NETS).more a]
      puts $handle [[[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet] getName]
      close $handle
      puts "clean_db: DRT-1231 on $pin"
      exit 3
    }
  }
  puts "clean_db: detailed routing stopped: $message"
  exit 1
}
foreach net $nets {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts "clean_db: [$net getName] was not routed"
    exit 1
  }
}
write_db $::env(ECO_OUT)
puts "clean_db: router's count [detailed_route_num_drvs]"
puts "clean_db: done"
