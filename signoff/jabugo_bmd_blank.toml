include = "signoff/jabugo_bmd.limits.toml"
name = "jabugo_bmd-blank"
design = "build/eco/src/design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/jabugo_bmd/blank/1_2_yosys.v"
odb = "build/flow/results/asap7/jabugo_bmd/blank/6_final.odb"
gds = "build/flow/results/asap7/jabugo_bmd/blank/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/jabugo_bmd.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jabugo_bmd.sdc"]

# MACROS
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/sim/fakeram7_64x256.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the reset pin is asynchronous and reaches only the two-flop synchronizer"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after the clock tree"

# POWER
[power]
mode = "func"
workload = "test=workload"
