# Top after global placement: kept reset registers beside the ports that
# they gate, then the common hook

# u_egress.unit_rst_n gates hs_valid in the same cycle. The placer put it
# at y = 471 um among the egress's count registers, which it also resets,
# and the output then missed setup by 50 ps at SS (fourth top layout). Its
# other loads have a whole cycle, so it goes beside the gate that drives the
# port, and detailed placement legalizes it there.
proc port_gate {block port} {
  set net [[$block findBTerm $port] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "post_global_place: nothing drives $port"
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

set block [ord::get_db_block]
foreach {register port} {{u_egress.unit_rst_n$_DFF_P_} hs_valid} {
  set inst [$block findInst $register]
  if {$inst eq "NULL"} {
    error "post_global_place: no register $register"
  }
  set gate [port_gate $block $port]
  lassign [$gate getLocation] x y
  $inst setLocation $x $y
  puts "post_global_place: $register moved beside [$gate getName], which drives $port"
}

source [file join $::env(FLOW_DIR) hooks post_global_place.tcl]
