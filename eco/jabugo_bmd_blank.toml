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

# FROZEN
# Release 1.2 is an ECO on release 1.1's final database as make rebuilds it: no start cell moves,
# the ports, pin shapes, pin order, outline and clock tree stay. Fill is not compared by the
# placement check. The exceptions are the two new registers, which are new sinks of the tree, and
# the start cells that the change leaves without loads and the ECO removes.
[frozen]
start = "build/flow/results/asap7/jabugo_bmd/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # New sinks of the clock tree: BLANK on a leaf of the register set's gated clock, and its copy at
  # the strobe on a leaf of the ungated clock.
  "u_regs.blank$_SDFFE_PN0P_", "u_slot_chain.blank_q$_DFFE_PP_",
  # Start cells that the change leaves without loads, removed by the ECO: the old input cones of
  # u_regs.status[1] (STREAM_ERROR at address 7 and above) and of u_slot_chain.zero_q and zero_pipe.
  "_66945_", "_67210_", "_67211_", "_67213_", "_67214_",
]
reason = "the two new registers are new clock sinks, and the five start cells fed only the old inputs of the four registers that the patch changes"

# RELEASE 1.2 GOALS
# The ECO moves no start cell; what it adds, removes and reroutes is bounded by the figures derived
# from the patch in the specification, section Release 1.2 ECO. Setup keeps release 1.0's +28.0 ps,
# which release 1.1 kept; power and cell area keep release 1.1's bars.
[[goal]]
figure = "cells_moved"
max = 0

# The change's 22 gates and 2 registers, and at most one hold buffer for each of the 8 inputs that
# it makes or rewires (6 register inputs, 2 scan inputs).
[[goal]]
figure = "cells_added"
max = 32

# The start cells that fed only the old inputs of the 4 changed registers.
[[goal]]
figure = "cells_removed"
max = 5

# The 67 nets whose pins the change alters, and as many again for neighbours whose wires the
# detailed router moves while it mends markers (specification, section ECO bounds).
[[goal]]
figure = "nets_rerouted"
max = 134

[[goal]]
figure = "setup_slack_ns"
min = 0.028

[[goal]]
figure = "power_mw"
max = 94.34

[[goal]]
figure = "cell_area_um2"
max = 8131.37
