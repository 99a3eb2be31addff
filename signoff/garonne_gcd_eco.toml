# Top level with the late ECO's row partition (gcd_row_eco) in all four
# places: the same layout, with the ECO row's GDS, views and patched RTL
include = ["signoff/garonne_gcd.limits.toml", "signoff/garonne_gcd.bumps.toml"]
name = "garonne_gcd_eco"
design = "designs/garonne_gcd_eco.json"
patience = 3

[files]
synth = "build/flow/results/asap7/garonne_gcd/base/1_2_yosys.v"
odb = "build/flow/results/asap7/garonne_gcd/eco/6_final.odb"
gds = "build/flow/results/asap7/garonne_gcd/eco/6_final.gds"

# Partitions
[[macro]]
name = "gcd_row"
lef = "build/flow/results/asap7/gcd_row/eco/gcd_row.lef"
gds = "build/flow/results/asap7/gcd_row/eco/6_final.gds"
report = "build/signoff-full/gcd_row_eco/report.json"
lib = { slow = "build/flow/results/asap7/gcd_row/eco/gcd_row_slow.lib", typical = "build/flow/results/asap7/gcd_row/eco/gcd_row_typ.lib", fast = "build/flow/results/asap7/gcd_row/eco/gcd_row_fast.lib" }

[[macro]]
name = "gcd_outer"
lef = "build/flow/results/asap7/gcd_outer/base/gcd_outer.lef"
gds = "build/flow/results/asap7/gcd_outer/base/6_final.gds"
report = "build/signoff-full/gcd_outer/report.json"
lib = { slow = "build/flow/results/asap7/gcd_outer/base/gcd_outer_slow.lib", typical = "build/flow/results/asap7/gcd_outer/base/gcd_outer_typ.lib", fast = "build/flow/results/asap7/gcd_outer/base/gcd_outer_fast.lib" }

# SRAMs: the stash at the top and those inside the partitions
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# One SDC for both modes; it reads the mode's name
[[mode]]
name = "func"
sdc = ["constraints/garonne_gcd.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/garonne_gcd.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the top's own chains 5 to 7 are stitched after global placement; the RTL ties their outputs low"

# Core reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous to clk and enters the two-flop u_core_reset_sync"

# Ring reset
[[crossing]]
scheme = "reset"
from = ["rr_rst_n"]
modes = ["func"]
reason = "rr_rst_n is asynchronous to rr_clk and enters the two-flop u_ring_reset_sync"

# Ring handshake and the core's reset into the ring domain
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request"]
to = ["u_regs.u_request_sync.stage1"]
reason = "the ring's request flag, rr_clk to clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ring_acknowledge"]
to = ["u_ring.u_acknowledge_sync.stage1"]
reason = "the core's acknowledge flag, clk to rr_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.rst_n_sync"]
to = ["u_ring.u_core_reset_sync.stage1"]
reason = "the core's synchronized reset, seen by the ring node to fail accesses while the core is in reset"

# Request fields and response, held across the four-phase handshake
[[crossing]]
scheme = "qualified"
from = ["u_ring.field_q"]
reason = "request fields stay stable from before the request rises until the acknowledge is seen; the core reads them only once the synchronized request is up"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ring_fail", "u_regs.ring_value"]
reason = "the response stays in its registers until the next access; the ring node reads it only once the synchronized acknowledge is up"
