# Garonne-GCD top level: the specification's targets.
kind = "block"
kit = "asap7"
cells = 22000                  # twice the top's own estimate of 11,000 cells

[limits]
derate_percent = 5             # OCV, early and late
ir_drop_pct = 2.0              # the top's share of 3% per rail; each partition keeps 1%

[routing]
top_layer = "M7"               # signals M1 to M7
top_supply_layer = "M9"        # M8 and M9 for power

[power]
macro_mw.fakeram_256x64 = 1.5  # 1.5 mW per SRAM macro

# Core clock: 850 MHz in func, 100 MHz in scan shift
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Register ring: its own 100 MHz clock, asynchronous to clk
[[timing.clock]]
name = ["rr_clk"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# NAND-side ingress, north edge
[[timing.port]]
name = ["nd_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

# Host-side egress and status, south edge
[[timing.port]]
name = ["hs_*"]
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

# Scan ports while the core runs at speed
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

# Register ring, east edge, 4 ns I/O delay in every mode
[[timing.port]]
name = ["rr_*"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every port in scan shift at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Driver and load for every port in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Sustained throughput: one codeword per 1,024 cycles
[[goal]]
figure = "bench_codeword_cycles"
max = 1024

# Outline fixed at RTL freeze: 145 x 632.61 um, from 56% starting utilization in the partitions
[[goal]]
figure = "die_area_um2"
min = 91728
max = 91729
