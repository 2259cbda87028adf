FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8

FLOW_WORK := $(CURDIR)/build/flow
FLOW_VARIANT ?= base
RESULTS := $(FLOW_WORK)/results/asap7/jabugo_bmd/$(FLOW_VARIANT)
# ORFS makes some results as side products of a step, which a parallel make does not wait for.
ORFS := $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)
OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_CORES)
PYTHON_EXE ?= python3

.PHONY: synth floorplan place outline check-floorplan early image route-image clean

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

# LAYOUT
.PHONY: cts route final eco handoff

cts:
	$(ORFS) cts

route:
	$(ORFS) route

final:
	$(ORFS) finish

# The ECO repairs the routed database in three passes, each into 6_1_fill.odb, from which the final
# report makes 6_final.odb and its SPEF again. The clock pass moves slow clock loads, the timing
# pass then repairs against the extracted tree, and the hold pass mends what the timing pass's
# reroute left. Where the vt pass then finds no miss, it chooses threshold-voltage swaps that
# recover setup, and flow/vt_swaps.tcl makes them on the database, which keeps its wires and its SPEF.
eco: $(RESULTS)/7_eco.done

ECO_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl

# A pass that finds nothing to repair leaves 6_final.odb as it is and writes no 7_eco_changed, and
# the report that would extract the same database again is left out.
ECO_REPORT = if [ -f $(RESULTS)/7_eco_changed ]; then $(ORFS) do-6_report; fi

# A pass that repairs writes 7_eco_route.odb, and flow/eco_route.tcl routes it, one routing a session,
# until it writes 6_1_fill.odb and removes 7_eco_route.odb: a retry after DRT-1231, and a full reroute
# after markers, each take a session of their own. Six sessions at most.
ECO_ROUTE = for attempt in 1 2 3 4 5 6; do \
	  [ -f $(RESULTS)/7_eco_route.odb ] || break; \
	  BMD_ECO_PASS=$(1) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl \
	    RUN_LOG_NAME_STEM=$(2)_route_$$attempt || exit 1; \
	done; \
	if [ -f $(RESULTS)/7_eco_route.odb ]; then echo "eco: the $(1) pass is not routed after six sessions"; exit 1; fi

$(RESULTS)/7_eco.done: flow/eco.tcl flow/eco_route.tcl flow/trunk_frames.tcl flow/clock_split.tcl flow/vt_swaps.tcl
	$(ORFS) finish
	cp $(RESULTS)/6_final.odb $(RESULTS)/6_routed.odb
	cp $(RESULTS)/6_final.spef $(RESULTS)/6_routed.spef
	BMD_ECO_PASS=clock $(ECO_RUN) RUN_LOG_NAME_STEM=7_1_eco_clock
	$(call ECO_ROUTE,clock,7_1_eco_clock)
	$(ECO_REPORT)
	BMD_ECO_PASS=timing $(ECO_RUN) RUN_LOG_NAME_STEM=7_2_eco_timing
	$(call ECO_ROUTE,timing,7_2_eco_timing)
	$(ECO_REPORT)
	BMD_ECO_PASS=hold $(ECO_RUN) RUN_LOG_NAME_STEM=7_3_eco_hold
	$(call ECO_ROUTE,hold,7_3_eco_hold)
	$(ECO_REPORT)
	BMD_ECO_PASS=vt $(ECO_RUN) RUN_LOG_NAME_STEM=7_4_eco_vt
	if [ -f $(RESULTS)/7_eco_vt_swaps.txt ]; then \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/vt_swaps.tcl RUN_LOG_NAME_STEM=7_5_vt_swaps; fi
	$(ORFS) do-gds
	touch $@

# HAND-OFF VIEWS
# make handoff builds the views from the final database into build/handoff and checks each, and
# fails unless the LEF abstract equals the committed lef/jabugo_bmd.lef, release 1.1's abstract, so
# that the chip's floorplan takes this release unchanged. views builds and checks one variant's
# views into HANDOFF and makes nothing else. ASAP7 has one set of extraction rules, so the three
# SPEF files are the same extraction.
HANDOFF ?= $(CURDIR)/build/handoff
ABSTRACT := $(FLOW_WORK)/abstract/$(FLOW_VARIANT)
PLAIN_SDC := $(FLOW_WORK)/plain_sdc/$(FLOW_VARIANT)
VIEWS := $(FLOW_WORK)/views/$(FLOW_VARIANT)
KIT_GDS := $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
.PHONY: views

handoff: eco
	$(MAKE) views
	cmp lef/jabugo_bmd.lef $(HANDOFF)/jabugo_bmd.lef || \
	  { echo "handoff: the LEF abstract differs from release 1.1's (lef/jabugo_bmd.lef)"; exit 1; }
	echo "handoff: the LEF abstract equals release 1.1's"

views:
	mkdir -p $(HANDOFF) $(ABSTRACT) $(PLAIN_SDC)
	cp $(RESULTS)/6_final.gds $(HANDOFF)/jabugo_bmd.gds
	BMD_ODB=$(RESULTS)/6_final.odb BMD_LEF=$(ABSTRACT)/jabugo_bmd_plain.lef BMD_LAYOUT=$(ABSTRACT)/layout.txt \
	  BMD_NETLIST=$(HANDOFF)/jabugo_bmd.v $(OPENROAD) scripts/handoff_views.tcl
	python3 scripts/lef_abstract.py $(ABSTRACT)/jabugo_bmd_plain.lef \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(HANDOFF)/jabugo_bmd.lef
	python3 scripts/check_lef.py $(HANDOFF)/jabugo_bmd.lef flow/pin_order.txt $(ABSTRACT)/layout.txt
	mkdir -p $(VIEWS)
	for corner in SS TT FF; do \
	  cp $(RESULTS)/6_final.spef $(HANDOFF)/jabugo_bmd_$$corner.spef && \
	  BMD_CORNER=$$corner BMD_NETLIST=$(HANDOFF)/jabugo_bmd.v BMD_SPEF=$(HANDOFF)/jabugo_bmd_$$corner.spef \
	  BMD_MODEL=$(VIEWS)/base_$$corner.lib BMD_FIGURES=$(VIEWS)/figures_$$corner.txt \
	  FLOW_HOME=$(FLOW_HOME) sta -no_init -no_splash -exit -threads $(NUM_CORES) scripts/timing_model.tcl && \
	  $(PYTHON_EXE) scripts/timing_view.py $(VIEWS)/base_$$corner.lib $(VIEWS)/figures_$$corner.txt \
	    $(HANDOFF)/jabugo_bmd_$$corner.lib $(HANDOFF)/jabugo_bmd_$${corner}_early.lib || exit 1; \
	done
	cp constraints/jabugo_bmd.sdc flow/pin_order.txt $(HANDOFF)/
	for mode in func shift; do \
	  for corner in SS FF; do \
	    BMD_MODE=$$mode BMD_CORNER=$$corner BMD_ODB=$(RESULTS)/6_final.odb BMD_SPEF=$(RESULTS)/6_final.spef \
	    BMD_LIBERTY=$(PLAIN_SDC)/liberty BMD_SDC=$(PLAIN_SDC)/jabugo_bmd_$${mode}_$$corner.sdc \
	    BMD_FIGURES=$(PLAIN_SDC)/figures_$${mode}_$$corner.txt FLOW_HOME=$(FLOW_HOME) \
	      $(OPENROAD) scripts/plain_sdc.tcl || exit 1; \
	  done; \
	  cp $(PLAIN_SDC)/jabugo_bmd_$${mode}_SS.sdc $(PLAIN_SDC)/jabugo_bmd_$${mode}_FF.sdc $(HANDOFF)/; \
	done
	FLOW_HOME=$(FLOW_HOME) python3 scripts/check_sdc.py --netlist $(HANDOFF)/jabugo_bmd.v \
	  --spef $(HANDOFF)/jabugo_bmd_CORNER.spef --sdc $(HANDOFF)/jabugo_bmd_MODE_CORNER.sdc \
	  --figures $(PLAIN_SDC)/figures_MODE_CORNER.txt --liberty $(PLAIN_SDC)/liberty --logs $(PLAIN_SDC) \
	  --threads $(NUM_CORES)
	for corner in SS TT FF; do \
	  BMD_CORNER=$$corner BMD_NETLIST=$(HANDOFF)/jabugo_bmd.v FLOW_HOME=$(FLOW_HOME) \
	    sta -no_init -no_splash -exit -threads $(NUM_CORES) scripts/check_netlist.tcl || exit 1; \
	done
	$(PYTHON_EXE) scripts/check_gds.py $(HANDOFF)/jabugo_bmd.gds $(ABSTRACT)/layout.txt --kit $(KIT_GDS)

# Core outline for 48% at floorplan, from the synthesized netlist with scan flops counted
outline: synth
	BMD_SYNTH_ODB=$(RESULTS)/1_synth.odb $(OPENROAD) scripts/derive_outline.tcl

check-floorplan: place
	BMD_ODB=$(RESULTS)/3_place.odb BMD_FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb \
	BMD_CONFIG=flow/config.mk BMD_PIN_ORDER=flow/pin_order.txt \
	  $(OPENROAD) scripts/check_floorplan.tcl

early: place
	signoff run signoff/jabugo_bmd.toml --early $(RESULTS)/3_place.odb --out $(FLOW_WORK)/early

# runs/place.png and runs/route.png are generated from the placed and the final database by
# scripts/layout_image.py
image: place
	echo "read_db $(RESULTS)/3_place.odb; write_def $(FLOW_WORK)/3_place.def" > $(FLOW_WORK)/write_def.tcl
	$(OPENROAD) $(FLOW_WORK)/write_def.tcl
	$(PYTHON_EXE) scripts/layout_image.py $(FLOW_WORK)/3_place.def runs/place.png

route-image: eco
	$(PYTHON_EXE) scripts/layout_image.py $(RESULTS)/6_final.def runs/route.png

clean:
	rm -rf $(FLOW_WORK)

# VERIFICATION
.PHONY: model-test cases-check xcheck function mutant-proof test

model-test:
	python3 -m unittest discover -s model

cases-check:
	python3 tests/gen_cases.py --check

xcheck:
	tests/xcheck/run.sh $(XCHECK_RTL)

function:
	signoff run signoff/jabugo_bmd.toml --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(NUM_CORES)

# Hand mutants of BLANK's RTL that the bench cannot tell apart, proven equivalent by Yosys
mutant-proof:
	python3 tests/mutants/mutant_proof.py . build/mutants

# The function checks and the flow to placement are independent, so CI runs them side by side.
test: model-test cases-check xcheck
	$(MAKE) -j2 function check-floorplan
	$(MAKE) early
	$(MAKE) mutant-proof

# SIGN-OFF SCRIPTS
.PHONY: scan-flush clock-check routed-clock-check hold-classes hold-buffers scan-hold-causes hold-drift worst-paths \
	slvt-check two-instance

# These read the routed database unless CHECK_ODB names an earlier one (3_place.odb, 4_cts.odb).
CHECKS := $(CURDIR)/build/checks/$(FLOW_VARIANT)
CHECK_ODB ?= $(RESULTS)/6_final.odb
CHECK_SPEF ?= $(RESULTS)/6_final.spef

scan-flush:
	mkdir -p $(CHECKS)/scan
	BMD_ODB=$(CHECK_ODB) BMD_NETLIST=$(CHECKS)/scan/jabugo_bmd.v $(OPENROAD) scripts/write_netlist.tcl
	$(PYTHON_EXE) tests/scan_flush/scan_flush.py $(CHECKS)/scan/jabugo_bmd.v $(CHECKS)/scan \
	  --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell

slvt-check:
	BMD_ODB=$(CHECK_ODB) $(OPENROAD) scripts/slvt_share.tcl

# The views and SPEF come from make handoff, one a corner. On a placed netlist, TWO_VIEW=own writes
# views in the session of each corner and TWO_SPEF= times without parasitics.
TWO_VIEW ?= $(HANDOFF)/jabugo_bmd_CORNER.lib
TWO_SPEF ?= $(HANDOFF)/jabugo_bmd_CORNER.spef

two-instance:
	tests/two_instance/run.sh $(CHECK_ODB) $(CHECKS)/two "$(TWO_VIEW)" "$(TWO_SPEF)"

# At SS the tree and the port registers, at FF the port registers again, at TT the slew at every
# clock input. CHECK_SPEF= takes placement parasitics, for 4_cts.odb. routed-clock-check reads the
# routed database as it was before the ECO.
clock-check:
	status=0; for corner in SS FF TT; do \
	  BMD_ODB=$(CHECK_ODB) BMD_SPEF=$(CHECK_SPEF) BMD_CORNER=$$corner $(OPENROAD) scripts/clock_check.tcl || status=1; \
	done; exit $$status

# Hold endpoints under the ECO's margin at FF by class, on the routed database before the ECO
hold-classes:
	for mode in func shift; do \
	  BMD_ODB=$(RESULTS)/6_routed.odb BMD_SPEF=$(RESULTS)/6_routed.spef BMD_MODE=$$mode FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) scripts/hold_classes.tcl || exit 1; \
	done

# Hold buffers before the macro inputs and the scan inputs
HOLD_BUFFER_LIMITS ?= 4500 1500
hold-buffers:
	BMD_ODB=$(CHECK_ODB) BMD_HOLD_BUFFER_LIMITS="$(HOLD_BUFFER_LIMITS)" $(OPENROAD) scripts/hold_buffers.tcl

# Scan inputs by the leaves of their launch and capture flops, with their hold buffers
scan-hold-causes:
	BMD_ODB=$(CHECK_ODB) BMD_SPEF=$(CHECK_SPEF) FLOW_HOME=$(FLOW_HOME) $(OPENROAD) scripts/scan_hold_causes.tcl

# Change in hold at FF from the tree stage to the routed database before the ECO, by class
hold-drift:
	mkdir -p $(CHECKS)/drift
	BMD_ODB=$(RESULTS)/4_cts.odb BMD_OUT=$(CHECKS)/drift/tree.txt FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) scripts/hold_endpoints.tcl
	BMD_ODB=$(RESULTS)/6_routed.odb BMD_SPEF=$(RESULTS)/6_routed.spef BMD_OUT=$(CHECKS)/drift/routed.txt \
	  FLOW_HOME=$(FLOW_HOME) $(OPENROAD) scripts/hold_endpoints.tcl
	python3 scripts/hold_drift.py $(CHECKS)/drift/tree.txt $(CHECKS)/drift/routed.txt --window 20

# Worst setup and hold paths per mode and corner on the final database, for the run records
worst-paths:
	mkdir -p $(CHECKS)/paths
	for mode in func shift; do for corner in SS FF; do \
	  BMD_ODB=$(CHECK_ODB) BMD_SPEF=$(CHECK_SPEF) BMD_MODE=$$mode BMD_CORNER=$$corner FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) scripts/worst_paths.tcl > $(CHECKS)/paths/$${mode}_$$corner.txt || exit 1; \
	done; done

routed-clock-check:
	$(MAKE) clock-check CHECK_ODB=$(RESULTS)/6_routed.odb CHECK_SPEF=$(RESULTS)/6_routed.spef

# FULL SIGN-OFF
# From a clean build: the flow to GDS with its ECO passes, the hand-off views with the LEF
# comparison, the sign-off run, and our own checks on the final database and on the routed one
# before the ECO passes. Every check runs even when an earlier one fails, and any failure fails the
# target.
SIGNOFF_CHECKS := scan-flush clock-check hold-buffers worst-paths slvt-check two-instance xcheck mutant-proof \
	routed-clock-check hold-classes scan-hold-causes hold-drift
.PHONY: signoff

signoff:
	$(MAKE) clean
	$(MAKE) handoff
	status=0; mkdir -p build/signoff; \
	signoff run signoff/jabugo_bmd.toml --out build/signoff/jabugo_bmd -j $(NUM_CORES) || status=1; \
	$(MAKE) -k $(SIGNOFF_CHECKS) || status=1; \
	exit $$status
