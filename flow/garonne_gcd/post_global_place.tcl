# Top after global placement: kept reset registers beside the ports that
# they gate, then the common hook, then those ports' own paths from the
# registers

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

# The gate's input from the register
# Global placement buffers the register's output as one net with its other
# loads, so moved alone the register still reached the gate through a
# chain of three buffers placed by its old loads (-71 ps at global route).
# The gate's pin joins the register's output directly, and every other load
# moves behind a buffer of its own beside the register.
proc isolate_port_path {block inst gate} {
  set source_net [[$inst findITerm QN] getNet]
  set pin ""
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set chain {}
    while {$net ne $source_net} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      lappend chain $driver
      set net [[$driver findITerm A] getNet]
    }
    if {$net eq $source_net} {
      set pin $iterm
      break
    }
  }
  if {$pin eq ""} {
    error "post_global_place: [$gate getName] is not driven from [$inst getName]"
  }

  # Buffers of the old chain that drive nothing else go
  $pin disconnect
  foreach buffer $chain {
    set output [[$buffer findITerm Y] getNet]
    if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0} {
      break
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm Y] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }

  set rest_net [odb::dbNet_create $block "[$source_net getName]_rest"]
  foreach iterm [$source_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $rest_net
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] "[$source_net getName]_rest_buffer"]
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $rest_net
  $pin connect $source_net
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "post_global_place: [$gate getName] driven from [$inst getName] alone, [llength $chain] buffers taken out of its path"
}

foreach {register port} {{u_egress.unit_rst_n$_DFF_P_} hs_valid} {
  isolate_port_path $block [$block findInst $register] [port_gate $block $port]
}
