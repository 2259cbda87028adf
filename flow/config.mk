FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = jabugo_bmd
export DESIGN_NICKNAME = jabugo_bmd
export PLATFORM = asap7

# SYNTHESIS
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/jabugo_bmd.sdc
export ABC_CLOCK_PERIOD_IN_PS = 893
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# The two reset synchronizers are equal logic, and a flat synthesis merges equal registers into one,
# which then drives the dose port from the south again. Each keeps its own hierarchy (the front end
# names a module after its instance).
export SYNTH_KEEP_MODULES = bmd_reset_sync$$jabugo_bmd.u_reset_sync bmd_reset_sync$$jabugo_bmd.u_reset_sync_north

# DFFHQx4 is the only flop with a Q output and has no scan twin. Barring it maps every flop to
# DFFHQN, which swaps pin for pin to SDFH. The platform assigns this list outright, hence override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# MACROS
FAKERAMS = fakeram7_128x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach ram,$(FAKERAMS),$(PLATFORM_DIR)/lef/$(ram).lef)
export ADDITIONAL_LIBS = $(foreach ram,$(FAKERAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
export DIE_AREA = 0 0 84.996 335.610
export CORE_AREA = 1.080 2.160 83.916 333.450
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export BMD_PIN_ORDER = $(FLOW_DIR)/pin_order.txt
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_stacks.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/after_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/after_detail_place.tcl

# CLOCK TREE
export PRE_CTS_TCL = $(FLOW_DIR)/clock_trunk.tcl
export POST_CTS_TCL = $(FLOW_DIR)/after_cts.tcl
export BMD_SDC = $(SDC_FILE)

# Timing is repaired in POST_CTS_TCL, once the SDC has been read again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1

# Hold is met with 13 ps to spare at the tree: the ECO's 10 ps and the 3.1 ps by which routing took
# hold down at the 5th percentile of the 4,495 endpoints under 20 ps at the tree in a rebuild of
# release 1.0 (specification, section Hold repair). With 8 ps, 644 endpoints of run 13 stood
# between 8 and 10 ps at the tree, and the ECO then buffered 964.
export HOLD_SLACK_MARGIN = 13
export SETUP_SLACK_MARGIN = 0

# ROUTING
export MIN_CLK_ROUTING_LAYER = M4
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/after_global_route.tcl

# repair_design on global-route parasitics stops with GRT-0229 (an edge's usage past 100 times its
# capacity, at plain logic cells) in the incremental router, the same way in two runs of one
# database. Repair after global routing is left out, and the ECO on the routed database repairs
# slew, capacitance, setup and hold from extracted parasitics instead.
export SKIP_INCREMENTAL_REPAIR = 1

# REPORTS
# The stock metrics take minutes a stage at two corners. Figures come from sign-off and our own sessions.
export SKIP_REPORT_METRICS = 1

# FINISH
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
