# Row partition after the late ECO of its list selector, with the row's
# locked limits. Its RTL is the patched copy (make eco-rtl), its synthesis
# the patched RTL's, and its layout the ECO's on the frozen routed database.
include = "signoff/gcd_row.limits.toml"
design = "designs/gcd_row_eco.json"

[files]
synth = "build/flow/results/asap7/gcd_row/eco/1_2_yosys.v"
odb = "build/flow/results/asap7/gcd_row/eco/6_final.odb"
gds = "build/flow/results/asap7/gcd_row/eco/6_final.gds"

# The frozen routed database is the start. Outline, pins and their order,
# and every start cell's place (the SRAMs among them) stay as they were.
[frozen]
start = "build/flow/results/asap7/gcd_row/eco/frozen.odb"
keep = ["outline", "pins", "pin_order", "placement"]

# Size of the change
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 2500

[[goal]]
figure = "cells_removed"
max = 2500

[[goal]]
figure = "nets_rerouted"
max = 5000

# SRAMs of this partition, and those of the rest of the design that the bench runs
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# Port budgets
# The top takes 70% of the cycle outside every port in func; in shift every
# port has 4 ns, as at the top.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.823]
output_ns = [0.0, 0.823]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# One SDC for both modes; it reads the mode's name
[[mode]]
name = "func"
sdc = ["constraints/gcd_row.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gcd_row.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement; the RTL ties scan_out low"
