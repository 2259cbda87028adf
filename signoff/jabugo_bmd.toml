include = "signoff/jabugo_bmd.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/jabugo_bmd/base/1_2_yosys.v"
odb = "build/flow/results/asap7/jabugo_bmd/base/6_final.odb"
gds = "build/flow/results/asap7/jabugo_bmd/base/6_final.gds"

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
reason = "flops are swapped for scan flops after the floorplan and stitched again after the clock tree"

# POWER
[power]
mode = "func"
workload = "test=workload"

# HAND-OFF
# The LEF abstract is release 1.1's, so that the array's floorplan takes every release unchanged.
[[rebuilt]]
committed = "lef/jabugo_bmd.lef"
built = "build/handoff/jabugo_bmd.lef"

# GOALS
# Power and standard-cell area may not grow over release 1.0's figures (run 18).
[[goal]]
figure = "power_mw"
max = 94.34

[[goal]]
figure = "cell_area_um2"
max = 8131.37
