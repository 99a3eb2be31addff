# Garonne-GCD outer partition: the specification's targets.
kind = "block"
kit = "asap7"
cells = 38000                  # twice the partition's estimate of 19,000 cells

[limits]
derate_percent = 5             # OCV, early and late
ir_drop_pct = 1.0              # the partition's share of 3% per rail; the top keeps 2%

[routing]
top_layer = "M6"               # partitions route M1 to M6
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_128x64 = 1.5  # 1.5 mW per SRAM macro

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

# Outline fixed at RTL freeze: 84 x 92.61 um, from 56% starting utilization in the partitions
[[goal]]
figure = "die_area_um2"
min = 7779
max = 7780
