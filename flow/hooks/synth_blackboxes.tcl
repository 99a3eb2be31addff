# Black-box instances without parameters

# yosys-slang gives each instance of a black box a stray parameter (l = 3 on
# every gcd_row), which the netlist then carries as #(...) and OpenSTA can't
# read. The partitions have no parameters, so every one is dropped.
foreach type $::env(SYNTH_BLACKBOXES) {
  set names {}
  foreach {-> name} [regexp -all -inline {parameter \\(\S+)} [tee -q -s result.string dump t:$type]] {
    dict set names $name 1
  }
  foreach name [dict keys $names] {
    setparam -unset $name t:$type
  }
}
