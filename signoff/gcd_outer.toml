# Outer partition
include = "signoff/gcd_outer.limits.toml"
design = "designs/gcd_outer.json"

[files]
synth = "build/flow/results/asap7/gcd_outer/base/1_2_yosys.v"
odb = "build/flow/results/asap7/gcd_outer/base/6_final.odb"
gds = "build/flow/results/asap7/gcd_outer/base/6_final.gds"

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

# A row partition reports its local row (0 to 31) on rel_row, the same port
# at every use. The label store places a report by row bits 2:0 and takes the
# group of eight rows from the fixed order of the reports (Garonne-GCD
# interface, section gcd_outer), so bits 4:3 are not read here.
[[allow]]
what = "unread_input"
names = ["rel0_row[3]", "rel0_row[4]", "rel1_row[3]", "rel1_row[4]",
         "rel2_row[3]", "rel2_row[4]", "rel3_row[3]", "rel3_row[4]"]
reason = "the reports' fixed order gives the group of eight rows; the row partitions' report port keeps its full row number"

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
sdc = ["constraints/gcd_outer.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gcd_outer.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement; the RTL ties scan_out low"
