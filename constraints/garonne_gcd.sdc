# Garonne-GCD top level (ps, fF)

# Sign-off names the mode. The flow leaves it unset and times the func clocks
# with scan_en free, so that shift paths get hold repair too.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clk
set period [expr {$mode eq "shift" ? 10000 : 1176}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# rr_clk
create_clock -name rr_clk -period 10000 [get_ports rr_clk]
set_clock_uncertainty -setup 35 [get_clocks rr_clk]
set_clock_uncertainty -hold 8 [get_clocks rr_clk]

# Scan enable
if {$mode eq "func"} {
  # Functional mode: the tester holds scan_en low
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Shift mode: scan_en stays high while the chains shift
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Flow: scan_en changes only between shift cycles at 100 MHz, and sign-off
  # holds it at one value in each mode. Its paths get eight core cycles
  # (9.4 ns, under the 10 ns shift period) and keep their hold check.
  set_multicycle_path -setup 8 -from [get_ports scan_en]
  set_multicycle_path -hold 7 -from [get_ports scan_en]
}

# Board drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so they take 10%: on their delays, and
# on their setup and hold checks, which grow at both ends (a hold check
# takes the early derate)
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram*]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_mean [at_mean_arrival clk]
set rr_clk_mean [at_mean_arrival rr_clk]

proc port_budget {reference outside patterns} {
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      set_input_delay {*}$reference -max $outside $port
      set_input_delay {*}$reference -min 0 $port
    } else {
      set_output_delay {*}$reference -max $outside $port
      set_output_delay {*}$reference -min 0 $port
    }
  }
}

# NAND ingress, north edge
port_budget $clk_mean [expr {$mode eq "shift" ? 4000 : 530}] {nd_*}

# Host egress, south edge
port_budget $clk_mean [expr {$mode eq "shift" ? 4000 : 590}] {hs_*}

# Scan
# Chain 7 holds the ring domain's flops, so its ports follow rr_clk.
set scan_outside [expr {$mode eq "shift" ? 4000 : 590}]
port_budget $clk_mean $scan_outside {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
port_budget $clk_mean $scan_outside {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
port_budget $rr_clk_mean $scan_outside {scan_in[7] scan_out[7]}

# Register ring, east edge
port_budget $rr_clk_mean 4000 {rr_din_valid rr_din[*] rr_dout_valid rr_dout[*]}

# Core reset
# rst_n is asynchronous to clk and enters a two-flop synchronizer, so its
# path is bounded to one core cycle and not held. The zero input delay only
# lets the timer count the synchronizer's first stage as constrained.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Ring reset
# rr_rst_n is asynchronous to rr_clk and enters the ring's own two-flop
# synchronizer, so its path is bounded to one ring cycle and not held.
port_budget $rr_clk_mean 4000 {rr_rst_n}
set_max_delay 10000 -ignore_clock_latency -from [get_ports rr_rst_n]
set_false_path -hold -from [get_ports rr_rst_n]

# rr_clk and clk crossing
# The ring's request and acknowledge cross through synchronizers. Their data
# must settle within one core cycle of the flag, so the paths are bounded to
# 1176 ps and carry no hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks rr_clk] -to [get_clocks clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rr_clk]
set_false_path -hold -from [get_clocks rr_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks rr_clk]

# In the flow, scan_en reaches the ring's flops and clock gates, which the
# clk to rr_clk bound above would hold to one core cycle. It gets the same
# eight core cycles there as in its own domain.
if {$mode eq "flow"} {
  set_max_delay 9408 -from [get_ports scan_en] -to [get_clocks rr_clk]
}
