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
# reroute left. Where it finds no miss, the hold pass chooses threshold-voltage swaps that recover
# setup, and flow/vt_swaps.tcl makes them on the database, which keeps its wires and its SPEF.
eco: $(RESULTS)/7_eco.done

ECO_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl

# A pass that finds nothing to repair leaves 6_final.odb as it is and writes no 7_eco_changed, and
# the report that would extract the same database again is left out.
ECO_REPORT = if [ -f $(RESULTS)/7_eco_changed ]; then $(ORFS) do-6_report; fi

$(RESULTS)/7_eco.done: flow/eco.tcl flow/vt_swaps.tcl
	$(ORFS) finish
	cp $(RESULTS)/6_final.odb $(RESULTS)/6_routed.odb
	cp $(RESULTS)/6_final.spef $(RESULTS)/6_routed.spef
	BMD_ECO_PASS=clock $(ECO_RUN) RUN_LOG_NAME_STEM=7_1_eco_clock
	$(ECO_REPORT)
	BMD_ECO_PASS=timing $(ECO_RUN) RUN_LOG_NAME_STEM=7_2_eco_timing
	$(ECO_REPORT)
	BMD_ECO_PASS=hold $(ECO_RUN) RUN_LOG_NAME_STEM=7_3_eco_hold
	$(ECO_REPORT)
	if [ -f $(RESULTS)/7_eco_vt_swaps.txt ]; then \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/vt_swaps.tcl RUN_LOG_NAME_STEM=7_4_vt_swaps; fi
	$(ORFS) do-gds
	touch $@

# HAND-OFF VIEWS
# make handoff builds release 1.2's views from the ECO'd database (flow variant blank) into
# build/handoff, and release 1.1's from the start database into build/handoff-1.1, and fails unless
# the two LEF abstracts are equal, so that the chip's floorplan takes release 1.2 unchanged.
# views builds and checks one variant's views into HANDOFF; it makes nothing else.
# ASAP7 has one set of extraction rules, so the three SPEF files are the same extraction.
HANDOFF ?= $(CURDIR)/build/handoff
HANDOFF_11 := $(CURDIR)/build/handoff-1.1
ABSTRACT := $(FLOW_WORK)/abstract/$(FLOW_VARIANT)
PLAIN_SDC := $(FLOW_WORK)/plain_sdc/$(FLOW_VARIANT)
VIEWS := $(FLOW_WORK)/views/$(FLOW_VARIANT)
KIT_GDS := $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
.PHONY: views handoff-1.1

handoff: eco-blank handoff-1.1
	$(MAKE) views FLOW_VARIANT=blank HANDOFF=$(HANDOFF)
	cmp $(HANDOFF_11)/jabugo_bmd.lef $(HANDOFF)/jabugo_bmd.lef || \
	  { echo "handoff: release 1.2's LEF abstract differs from release 1.1's"; exit 1; }
	echo "handoff: release 1.2's LEF abstract equals release 1.1's"

handoff-1.1: eco
	$(MAKE) views FLOW_VARIANT=base HANDOFF=$(HANDOFF_11)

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

# runs/place.png and runs/route.png are generated from the placed database and release 1.2's final one by
# scripts/layout_image.py
image: place
	echo "read_db $(RESULTS)/3_place.odb; write_def $(FLOW_WORK)/3_place.def" > $(FLOW_WORK)/write_def.tcl
	$(OPENROAD) $(FLOW_WORK)/write_def.tcl
	$(PYTHON_EXE) scripts/layout_image.py $(FLOW_WORK)/3_place.def runs/place.png

route-image: eco-blank
	$(PYTHON_EXE) scripts/layout_image.py $(BLANK_RESULTS)/6_final.def runs/route.png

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
# From a clean build: release 1.1's flow to GDS with its ECO, release 1.2's ECO on that database,
# the hand-off views of both with the LEF comparison, then release 1.1's sign-off against its record
# beside release 1.2's sign-off, and our own checks on release 1.2's database. Every check runs
# even when an earlier one fails, and any failure fails the target. SIGNOFF_CHECKS_1_1 are the
# checks of release 1.1's flow before its ECO (make them with FLOW_VARIANT=base).
SIGNOFF_CHECKS_1_1 := routed-clock-check hold-classes scan-hold-causes hold-drift
SIGNOFF_CHECKS := scan-flush clock-check hold-buffers worst-paths slvt-check two-instance xcheck mutant-proof
XCHECK_RTL ?= rtl
.PHONY: signoff

signoff:
	$(MAKE) clean
	$(MAKE) handoff
	status=0; mkdir -p build/signoff; \
	signoff run signoff/jabugo_bmd.toml --out build/signoff/jabugo_bmd -j 4 > build/signoff/jabugo_bmd.log 2>&1 & \
	release_1_1=$$!; \
	signoff run signoff/jabugo_bmd_blank.toml --out build/signoff/jabugo_bmd_blank -j 8 || status=1; \
	wait $$release_1_1 || status=1; \
	cat build/signoff/jabugo_bmd.log; \
	$(MAKE) -k $(SIGNOFF_CHECKS) FLOW_VARIANT=blank XCHECK_RTL=$(ECO_SRC)/rtl || status=1; \
	exit $$status

# RELEASE 1.2 ECO
# Release 1.2 is release 1.1 with eco/blank.patch applied to a copy of its sources under build/eco/src.
ECO_SRC := build/eco/src
ECO_PATCH ?= eco/blank.patch
.PHONY: eco-copy

eco-copy:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model design.json $(ECO_SRC)/
	mkdir -p $(ECO_SRC)/tests
	cp -r tests/cases tests/gen_cases.py $(ECO_SRC)/tests/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	python3 eco/copy_paths.py $(ECO_SRC)/design.json $(ECO_SRC)

# The copy is synthesized with the release's settings, as flow variant blank. Its netlist is the
# ECO sign-off's files.synth.
.PHONY: eco-synth
eco-synth: eco-copy
	$(MAKE) synth FLOW_VARIANT=blank VERILOG_FILES="$$(ls $(CURDIR)/$(ECO_SRC)/rtl/*.sv | sort | tr '\n' ' ')"

# The ECO's configuration on the patched copy, so that a change that breaks the patch fails CI
.PHONY: eco-function
eco-function: eco-copy
	signoff run signoff/jabugo_bmd_blank.toml --only lock,design,bench --out build/signoff/eco-function -j $(NUM_CORES)


# The netlist change, derived by function: the copy's changed registers and their cones back to nets
# of release 1.1's final netlist (eco/derive_change.py). No tool computes it.
ECO_WORK := $(CURDIR)/build/eco/work
.PHONY: eco-change
eco-change: eco-synth eco
	mkdir -p $(ECO_WORK)
	BMD_ODB=$(RESULTS)/6_final.odb BMD_NETLIST=$(ECO_WORK)/start.v $(OPENROAD) scripts/write_netlist.tcl
	FLOW_HOME=$(FLOW_HOME) python3 eco/derive_change.py $(FLOW_WORK)/results/asap7/jabugo_bmd/blank/1_2_yosys.v \
	  $(ECO_WORK)/start.v $(ECO_WORK)/change.txt

# The ECO proper. Release 1.1's final database, as make rebuilds it, is copied into flow variant blank
# as 6_eco_start.odb with its SDC and SPEF, and eco/blank_eco.tcl builds the derived change into it
# (6_1_fill.odb). The final report extracts it, flow/eco.tcl's hold pass chooses threshold-voltage
# swaps that recover setup on the extracted wires, flow/vt_swaps.tcl makes them, and the GDS is
# written. A hold pass that finds a miss would repair and reroute beyond the change, so its
# 7_eco_changed stops the target. The stage's seconds, from the copy to the GDS, go to
# build/eco/work/seconds.txt; over 30 minutes fails it.
BASE_RESULTS := $(FLOW_WORK)/results/asap7/jabugo_bmd/base
BLANK_RESULTS := $(FLOW_WORK)/results/asap7/jabugo_bmd/blank
ORFS_BLANK := $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=blank NUM_CORES=$(NUM_CORES)
# The stage reruns when its scripts, the patch or release 1.1's ECO change.
.PHONY: eco-blank
eco-blank: $(BLANK_RESULTS)/8_eco.done

$(BLANK_RESULTS)/8_eco.done: eco/blank_eco.tcl eco/blank.patch eco/derive_change.py eco/copy_paths.py \
	flow/eco.tcl flow/vt_swaps.tcl flow/trunk_frames.tcl $(BASE_RESULTS)/7_eco.done
	$(MAKE) eco-change
	rm -f $(BLANK_RESULTS)/6_* $(BLANK_RESULTS)/7_* $(ECO_WORK)/seconds.txt
	start=$$(date +%s); \
	for kind in odb sdc spef; do cp $(BASE_RESULTS)/6_final.$$kind $(BLANK_RESULTS)/6_eco_start.$$kind || exit 1; done; \
	BMD_ECO_CHANGE=$(ECO_WORK)/change.txt BMD_ECO_COPY=$(BLANK_RESULTS)/1_2_yosys.v \
	  $(ORFS_BLANK) run RUN_SCRIPT=$(CURDIR)/eco/blank_eco.tcl RUN_LOG_NAME_STEM=8_1_eco_blank || exit 1; \
	$(ORFS_BLANK) do-6_report || exit 1; \
	cp $(BLANK_RESULTS)/6_1_fill.sdc $(BLANK_RESULTS)/6_final.sdc; \
	BMD_ECO_PASS=hold $(ORFS_BLANK) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=8_2_eco_hold || exit 1; \
	if [ -f $(BLANK_RESULTS)/7_eco_changed ]; then \
	  echo "eco-blank: the hold pass found a miss and repaired beyond the change"; exit 1; fi; \
	if [ -f $(BLANK_RESULTS)/7_eco_vt_swaps.txt ]; then \
	  $(ORFS_BLANK) run RUN_SCRIPT=$(CURDIR)/flow/vt_swaps.tcl RUN_LOG_NAME_STEM=8_3_vt_swaps || exit 1; fi; \
	$(ORFS_BLANK) do-gds || exit 1; \
	seconds=$$(( $$(date +%s) - start )); echo $$seconds > $(ECO_WORK)/seconds.txt; \
	echo "eco-blank: $$seconds s from the copy of the start database to the GDS"; \
	test $$seconds -le 1800
	touch $@

# runs/eco_block.png and runs/eco_zoom.png are generated from release 1.1's and release 1.2's final
# DEF by eco/eco_image.py: the ECO's cells, the nets whose pins it changed and the nets whose wires
# only the router moved.
.PHONY: eco-image
eco-image: eco-blank
	$(PYTHON_EXE) eco/eco_image.py $(BASE_RESULTS)/6_final.def $(BLANK_RESULTS)/6_final.def \
	  runs/eco_block.png runs/eco_zoom.png

# PROBE, NOT PART OF THE RELEASE
# Which nets that release 1.2's ECO router moved can take their start wires again without a new
# marker of the detailed router's checker (eco/restore_rounds.py). The box holds the ECO's cells,
# 33.6 to 52.8 um across and 24.3 to 69.4 um up in run 26, with 8 um or more to spare.
.PHONY: eco-restore-probe
eco-restore-probe:
	BMD_ECO_ROUTED=$(BLANK_RESULTS)/6_final.odb BMD_ECO_START=$(BASE_RESULTS)/6_final.odb \
	  BMD_RESTORE_BOX="25000 15000 65000 80000" python3 eco/restore_rounds.py $(ECO_WORK)/restore

# SECOND PROBE, NOT PART OF THE RELEASE
# The ECO's netlist change routed in sessions in which every other net is special wiring
# (eco/special_route.tcl), as flow variant blank_special. It stops the way run 28 records.
SPECIAL_RESULTS := $(FLOW_WORK)/results/asap7/jabugo_bmd/blank_special
.PHONY: eco-special-probe
eco-special-probe: eco-change
	mkdir -p $(SPECIAL_RESULTS) $(FLOW_WORK)/logs/asap7/jabugo_bmd/blank_special $(FLOW_WORK)/reports/asap7/jabugo_bmd/blank_special
	for kind in odb sdc spef; do cp $(BASE_RESULTS)/6_final.$$kind $(SPECIAL_RESULTS)/6_eco_start.$$kind || exit 1; done
	BMD_ECO_ROUTE=special BMD_ECO_CHANGE=$(ECO_WORK)/change.txt BMD_ECO_COPY=$(BLANK_RESULTS)/1_2_yosys.v \
	  $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	  FLOW_VARIANT=blank_special NUM_CORES=$(NUM_CORES) run RUN_SCRIPT=$(CURDIR)/eco/blank_eco.tcl \
	  RUN_LOG_NAME_STEM=8_1_eco_blank

# FAULT RUNS, NOT PART OF THE RELEASE
# make eco-fault FAULT=moved|repair|markers runs eco/blank_eco.tcl through eco/fault_run.tcl, which
# makes one bad input, on a copy of the start database as flow variant blank_fault_FAULT. It passes
# only when the ECO stops with the FLW-0971 line of that fault. The change list is derived only when
# it is missing, not on every run as for the probe, so that the three faults can run side by side.
FAULT ?=
FAULT_VARIANT := blank_fault_$(FAULT)
FAULT_RESULTS := $(FLOW_WORK)/results/asap7/jabugo_bmd/$(FAULT_VARIANT)
FAULT_LOG := $(FLOW_WORK)/logs/asap7/jabugo_bmd/$(FAULT_VARIANT)/8_1_eco_blank.log
FAULT_STOP_moved := [0-9]+ start cells moved or changed: .+
FAULT_STOP_repair := repair added .+ outside the change\.
FAULT_STOP_markers := [0-9]+ routing markers left after 12 passes \(8_eco_blank_drc\.rpt\)\.

$(ECO_WORK)/change.txt:
	$(MAKE) eco-change

.PHONY: eco-fault
eco-fault: eco $(ECO_WORK)/change.txt
	test -n '$(FAULT_STOP_$(FAULT))' || { echo "eco-fault: FAULT must be moved, repair or markers"; exit 1; }
	mkdir -p $(FAULT_RESULTS) $(dir $(FAULT_LOG)) $(FLOW_WORK)/reports/asap7/jabugo_bmd/$(FAULT_VARIANT)
	rm -f $(FAULT_RESULTS)/6_* $(FAULT_LOG)
	for kind in odb sdc spef; do cp $(BASE_RESULTS)/6_final.$$kind $(FAULT_RESULTS)/6_eco_start.$$kind || exit 1; done
	if BMD_ECO_FAULT=$(FAULT) BMD_ECO_CHANGE=$(ECO_WORK)/change.txt BMD_ECO_COPY=$(BLANK_RESULTS)/1_2_yosys.v \
	  $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	  FLOW_VARIANT=$(FAULT_VARIANT) NUM_CORES=$(NUM_CORES) run RUN_SCRIPT=$(CURDIR)/eco/fault_run.tcl \
	  RUN_LOG_NAME_STEM=8_1_eco_blank; then \
	  echo "eco-fault: the ECO passed with fault $(FAULT)"; exit 1; fi
	grep -E '^\[ERROR FLW-0971\] $(FAULT_STOP_$(FAULT))$$' $(FAULT_LOG) || \
	  { echo "eco-fault: the ECO did not stop on fault $(FAULT) with its FLW-0971 line"; exit 1; }

# FOURTH PROBE, NOT PART OF THE RELEASE
# Release 1.2's ECO with every kept M2 wire near the new cells as a placement blockage while they
# are placed (eco/clear_run.tcl), as flow variant blank_clear, through the final report. eco_image.py
# then counts the nets outside the change whose wires the router moved, eco/restore_rounds.py gives
# them their start wires back where the router's checker finds no new marker, and the result goes
# through the ECO's last steps as flow variant blank_clear_restore. runs/eco_clear_block.png and
# runs/eco_clear_zoom.png are its pictures.
CLEAR_RESULTS := $(FLOW_WORK)/results/asap7/jabugo_bmd/blank_clear
ORFS_CLEAR := $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=blank_clear NUM_CORES=$(NUM_CORES)
CLEAR_RESTORE_RESULTS := $(FLOW_WORK)/results/asap7/jabugo_bmd/blank_clear_restore
ORFS_CLEAR_RESTORE := $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=blank_clear_restore NUM_CORES=$(NUM_CORES)
.PHONY: eco-clear-probe
eco-clear-probe: eco $(ECO_WORK)/change.txt
	mkdir -p $(CLEAR_RESULTS) $(FLOW_WORK)/logs/asap7/jabugo_bmd/blank_clear $(FLOW_WORK)/reports/asap7/jabugo_bmd/blank_clear
	rm -f $(CLEAR_RESULTS)/6_*
	for kind in odb sdc spef; do cp $(BASE_RESULTS)/6_final.$$kind $(CLEAR_RESULTS)/6_eco_start.$$kind || exit 1; done
	BMD_ECO_CHANGE=$(ECO_WORK)/change.txt BMD_ECO_COPY=$(BLANK_RESULTS)/1_2_yosys.v \
	  $(ORFS_CLEAR) run RUN_SCRIPT=$(CURDIR)/eco/clear_run.tcl RUN_LOG_NAME_STEM=8_1_eco_blank
	$(ORFS_CLEAR) do-6_report
	$(PYTHON_EXE) eco/eco_image.py $(BASE_RESULTS)/6_final.def $(CLEAR_RESULTS)/6_final.def \
	  $(CLEAR_RESULTS)/eco_block.png $(CLEAR_RESULTS)/eco_zoom.png
	BMD_ECO_ROUTED=$(CLEAR_RESULTS)/6_final.odb BMD_ECO_START=$(BASE_RESULTS)/6_final.odb \
	  BMD_RESTORE_BOX="25000 15000 65000 80000" python3 eco/restore_rounds.py $(ECO_WORK)/restore_clear
	mkdir -p $(CLEAR_RESTORE_RESULTS) $(FLOW_WORK)/logs/asap7/jabugo_bmd/blank_clear_restore \
	  $(FLOW_WORK)/reports/asap7/jabugo_bmd/blank_clear_restore
	rm -f $(CLEAR_RESTORE_RESULTS)/6_* $(CLEAR_RESTORE_RESULTS)/7_*
	cp $(ECO_WORK)/restore_clear/restored.odb $(CLEAR_RESTORE_RESULTS)/6_1_fill.odb
	cp $(CLEAR_RESULTS)/6_1_fill.sdc $(CLEAR_RESTORE_RESULTS)/6_1_fill.sdc
	$(ORFS_CLEAR_RESTORE) do-6_report
	cp $(CLEAR_RESTORE_RESULTS)/6_1_fill.sdc $(CLEAR_RESTORE_RESULTS)/6_final.sdc
	BMD_ECO_PASS=hold $(ORFS_CLEAR_RESTORE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=8_2_eco_hold
	test ! -f $(CLEAR_RESTORE_RESULTS)/7_eco_changed
	if [ -f $(CLEAR_RESTORE_RESULTS)/7_eco_vt_swaps.txt ]; then \
	  $(ORFS_CLEAR_RESTORE) run RUN_SCRIPT=$(CURDIR)/flow/vt_swaps.tcl RUN_LOG_NAME_STEM=8_3_vt_swaps || exit 1; fi
	$(ORFS_CLEAR_RESTORE) do-gds
	$(PYTHON_EXE) eco/eco_image.py $(BASE_RESULTS)/6_final.def $(CLEAR_RESTORE_RESULTS)/6_final.def \
	  runs/eco_clear_block.png runs/eco_clear_zoom.png
