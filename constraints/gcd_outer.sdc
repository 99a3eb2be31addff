# Outer partition gcd_outer (ps, fF)

# Sign-off names the mode. The flow leaves it unset and times the func clock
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

# Edge drivers and loads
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

# Port budgets
# Every port is registered next to its pin. The top takes 70% of the cycle
# outside, which leaves a pin register about 300 ps after uncertainty.
source /opt/signoff/sdc.tcl
set clk_mean [at_mean_arrival clk]
set outside [expr {$mode eq "shift" ? 4000 : round(0.70 * $period)}]

proc partition_budget {reference outside patterns} {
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

# Reset, already synchronized by the top
partition_budget $clk_mean $outside rst_n

# Scan
partition_budget $clk_mean $outside {scan_en scan_in scan_out}

# Level sequencer
partition_budget $clk_mean $outside {seq_*}

# Ring configuration
partition_budget $clk_mean $outside {cfg_*}

# Row reports from row partitions 0 to 3
partition_budget $clk_mean $outside {rel0_* rel1_* rel2_* rel3_*}

# Corrected labels to the row partitions
partition_budget $clk_mean $outside {lbl_*}
