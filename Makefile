SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := place
MAKEFLAGS += --no-print-directory

TOP := glv_datapath
THREADS := 8
BUILD := build
KIT_BUILD := $(BUILD)/kit
FLOW_BUILD := $(BUILD)/flow
REPORTS := $(FLOW_BUILD)/reports
SIGNOFF_CONFIG := signoff/$(TOP).toml
FUNC_SDC := constraints/func.sdc
FLOW_SDC := constraints/flow.sdc
PLACE_SDC = $(FLOW_SDC)
FLOW_CONFIG := flow/config.mk
PYTHON := python3
STAMP := $(PYTHON) scripts/stamp.py

include tools/tools.mk
include scripts/checks.mk
include scripts/extraction.mk
include scripts/mutants.mk
include scripts/decap_probe.mk
include eco/dark_columns/dark_columns.mk
include eco/earlier_strips/earlier_strips.mk
include eco/spare_cells/spare_cells.mk
include eco/spare_cells/checks.mk
include eco/spare_cells/trial.mk
include eco/fill/fill.mk
include eco/fill/trial.mk
include eco/fill/em.mk
include eco/fill/timing.mk
include eco/tick_seen/tick_seen.mk
include eco/tick_seen/bench.mk
include scripts/implementation.mk
include release_1_6/release.mk
include grade_128mhz/grade.mk
include grade_128mhz/proofs.mk
include scripts/views.mk
include scripts/paths.mk

-include $(KIT_BUILD)/memories.mk $(FLOW_BUILD)/outline.mk
# the design's macros, which synthesis lists in the outline; a make that starts before synthesis takes them from here
FLOW_MACROS ?= RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
MACRO_SLOW_LIBS = $(foreach macro,$(FLOW_MACROS),$(MEMORY_SLOW_$(macro)))

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SC_SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || cat rtl/files.f)
CONSTRAINTS := $(wildcard constraints/*.sdc)

ORFS_HOME := $(FLOW_BUILD)/orfs
ORFS_RESULTS := $(ORFS_HOME)/results/ihp-sg13g2/$(TOP)/base
ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(ORFS_HOME) \
  FLOW_BUILD=$(FLOW_BUILD) KIT_BUILD=$(KIT_BUILD) NUM_CORES=$(THREADS) STAGE_SDC=$(FUNC_SDC) $(ORFS_TOOL)
SYNTH_NETLIST := $(FLOW_BUILD)/synth/$(TOP).v
FLOORPLAN_HOOKS := flow/config.mk flow/tracks.tcl flow/fastroute.tcl flow/floorplan.tcl flow/scan_swap.tcl \
  flow/macros.tcl flow/post_macros.tcl flow/pins.tcl flow/regions.tcl flow/pin_order.txt flow/tapcell.tcl flow/pdn.tcl flow/write_def.tcl
PLACE_HOOKS := flow/stitch.tcl flow/free_regions.tcl flow/repair_place.tcl flow/report_place.tcl
PLACE_WORST_SLACK := -0.43

# the outline fixed at RTL freeze; synthesis still sizes one and reports it beside this
DIE_HEIGHT := 1209.60

.PHONY: views tools setup synth floorplan place cts route eco final layout check-floorplan check-tm2 check-flow power-sources timing picture early equivalence bench xprop model signoff ci clean
.PHONY: do-synth do-floorplan do-place do-cts do-route do-eco do-final do-equivalence do-picture

# programs
tools:
	for program in $(PYTHON) $(SYNTH_EXE) $(PNR_EXE) $(EQUIV_EXE) signoff openroad; do \
	  command -v $$program > /dev/null || { echo "$$program is not installed"; exit 1; }; \
	done

# kit
setup:
	$(STAMP) $(KIT_BUILD)/setup.stamp --inputs scripts/setup_memories.py \
	  --outputs $(KIT_BUILD)/memories.mk $(KIT_BUILD)/memories.txt $(KIT_BUILD)/withdrawn.sv \
	  -- $(PYTHON) scripts/setup_memories.py --out $(KIT_BUILD)

# synthesis
synth: setup
	$(STAMP) $(FLOW_BUILD)/synth.stamp --inputs $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl flow/outline.py \
	  scripts/cells_by_unit.py $(KIT_BUILD)/memories.mk $(KIT_BUILD)/withdrawn.sv \
	  --outputs $(SYNTH_NETLIST) $(FLOW_BUILD)/outline.mk -- $(MAKE) do-synth

do-synth:
	rm -rf $(FLOW_BUILD)/synth $(FLOW_BUILD)/outline.* && mkdir -p $(FLOW_BUILD)/synth $(REPORTS)
	printf '%s\n' $(RTL_FILES) > $(FLOW_BUILD)/synth/files.f
	DESIGN_NAME=$(TOP) NUM_CORES=$(THREADS) SYNTH_OUT=$(FLOW_BUILD)/synth RTL_FILE_LIST=$(FLOW_BUILD)/synth/files.f \
	  SYNTH_SDC=$(FUNC_SDC) MEMORY_LIST=$(KIT_BUILD)/memories.txt WITHDRAWN_PORTS=$(KIT_BUILD)/withdrawn.sv \
	  SC_SLOW_LIB=$(SC_SLOW_LIB) TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  DONT_USE_CELLS="sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2" \
	  $(SYNTH_RUN) 2>&1 | tee $(FLOW_BUILD)/synth/synth.log
	$(PYTHON) flow/outline.py --netlist $(SYNTH_NETLIST) --liberty $(SC_SLOW_LIB) --memories $(KIT_BUILD)/memories.txt \
	  --mk $(FLOW_BUILD)/outline.mk --json $(FLOW_BUILD)/outline.json --report $(REPORTS)/outline.txt --height $(DIE_HEIGHT)
	$(PYTHON) scripts/cells_by_unit.py --netlist $(SYNTH_NETLIST) --liberty $(SC_SLOW_LIB) \
	  $$(awk '!/^#/ {print "--liberty", $$3}' $(KIT_BUILD)/memories.txt) --out $(REPORTS)/cells_by_unit.txt

# floorplan: outline, keep-out, scan flops, macros, pins, rows and grid
floorplan: synth
	$(STAMP) $(FLOW_BUILD)/floorplan.stamp --inputs $(SYNTH_NETLIST) $(FLOW_BUILD)/outline.mk $(CONSTRAINTS) $(FLOORPLAN_HOOKS) \
	  --outputs $(FLOW_BUILD)/floorplan/$(TOP).odb $(FLOW_BUILD)/floorplan/$(TOP).def -- $(MAKE) do-floorplan

do-floorplan:
	rm -rf $(ORFS_HOME) $(FLOW_BUILD)/floorplan $(FLOW_BUILD)/place && mkdir -p $(ORFS_RESULTS) $(FLOW_BUILD)/floorplan
	cp $(SYNTH_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(PLACE_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc floorplan
	cp $(ORFS_RESULTS)/2_floorplan.odb $(FLOW_BUILD)/floorplan/$(TOP).odb
	$(ORFS) run RUN_SCRIPT=flow/write_def.tcl STAGE_ODB=2_floorplan.odb STAGE_DEF=$(CURDIR)/$(FLOW_BUILD)/floorplan/$(TOP).def

# placement through global placement, scan stitching and legalisation
place: floorplan
	$(STAMP) $(FLOW_BUILD)/place.stamp --inputs $(FLOW_BUILD)/floorplan/$(TOP).odb $(PLACE_HOOKS) \
	  --outputs $(FLOW_BUILD)/place/$(TOP).odb $(FLOW_BUILD)/place/$(TOP).def $(FLOW_BUILD)/place/$(TOP).v \
	  -- $(MAKE) do-place

PLACE_CHECKS := $(REPORTS)/check_setup_place.txt $(REPORTS)/illegal_place.txt $(REPORTS)/grid_vdd.txt \
  $(REPORTS)/grid_vss.txt

do-place:
	rm -rf $(FLOW_BUILD)/place $(ORFS_RESULTS)/3_* $(PLACE_CHECKS) && mkdir -p $(FLOW_BUILD)/place $(REPORTS)
	$(ORFS) -o $(ORFS_RESULTS)/2_floorplan.odb -o $(ORFS_RESULTS)/2_floorplan.sdc place
	cp $(ORFS_RESULTS)/3_place.odb $(FLOW_BUILD)/place/$(TOP).odb
	$(ORFS) run RUN_SCRIPT=flow/report_place.tcl PLACE_DEF=$(CURDIR)/$(FLOW_BUILD)/place/$(TOP).def \
	  PLACE_NETLIST=$(CURDIR)/$(FLOW_BUILD)/place/$(TOP).v \
	  PLACE_REPORT=$(CURDIR)/$(REPORTS)/timing_place.txt PLACE_PATHS=$(CURDIR)/$(REPORTS)/paths_place.txt \
	  PLACE_CHECKS=$(CURDIR)/$(REPORTS)/check_setup_place.txt PLACE_ILLEGAL=$(CURDIR)/$(REPORTS)/illegal_place.txt \
	  PLACE_GRID_VDD=$(CURDIR)/$(REPORTS)/grid_vdd.txt PLACE_GRID_VSS=$(CURDIR)/$(REPORTS)/grid_vss.txt \
	  PLACE_CONGESTION=$(CURDIR)/$(REPORTS)/congestion_place.rpt 2>&1 | tee $(FLOW_BUILD)/place/report.log
	grep -h -A12 "^Layer  *Resource" $(FLOW_BUILD)/place/report.log | tail -13 > $(REPORTS)/overflow_place.txt
	$(PYTHON) scripts/check_flow.py --logs $(ORFS_HOME)/logs/ihp-sg13g2/$(TOP)/base/[123]_*.log \
	  $(FLOW_BUILD)/place/report.log --empty $(REPORTS)/check_setup_place.txt \
	  --absent $(REPORTS)/illegal_place.txt $(REPORTS)/grid_vdd.txt $(REPORTS)/grid_vss.txt \
	  --timing $(REPORTS)/timing_place.txt --worst-slack $(PLACE_WORST_SLACK)
	head -5 $(REPORTS)/timing_place.txt

# clock tree, with timing repair after it against the built tree's port budgets
CTS_HOOKS := flow/cts.mk flow/post_cts.tcl flow/clock_slew.tcl flow/report_stage.tcl tools/tools.mk
REPORT_STAGE = $(ORFS) run RUN_SCRIPT=flow/report_stage.tcl

cts: place
	$(STAMP) $(FLOW_BUILD)/cts.stamp --inputs $(FLOW_BUILD)/place/$(TOP).odb $(CONSTRAINTS) $(CTS_HOOKS) \
	  --outputs $(FLOW_BUILD)/cts/$(TOP).odb $(FLOW_BUILD)/cts/$(TOP).def -- $(MAKE) do-cts

do-cts:
	rm -rf $(FLOW_BUILD)/cts $(ORFS_RESULTS)/[456]_* && mkdir -p $(FLOW_BUILD)/cts
	cp $(FLOW_BUILD)/place/$(TOP).odb $(ORFS_RESULTS)/3_place.odb
	$(ORFS) -o $(ORFS_RESULTS)/3_place.odb -o $(ORFS_RESULTS)/3_place.sdc cts
	cp $(ORFS_RESULTS)/4_cts.odb $(FLOW_BUILD)/cts/$(TOP).odb
	$(REPORT_STAGE) STAGE_ODB=4_cts.odb STAGE_DEF=$(CURDIR)/$(FLOW_BUILD)/cts/$(TOP).def STAGE_PARASITICS=placement \
	  STAGE_REPORT=$(CURDIR)/$(REPORTS)/timing_cts.txt STAGE_PATHS=$(CURDIR)/$(REPORTS)/paths_cts.txt \
	  2>&1 | tee $(FLOW_BUILD)/cts/report.log
	$(PYTHON) scripts/check_flow.py --logs $(ORFS_HOME)/logs/ihp-sg13g2/$(TOP)/base/4_*.log $(FLOW_BUILD)/cts/report.log \
	  --timing $(REPORTS)/timing_cts.txt --worst-slack 0.0
	head -7 $(REPORTS)/timing_cts.txt

# global and detailed routing, antenna repair and fill
ROUTE_HOOKS := flow/route.mk flow/pre_global_route.tcl flow/antennas.tcl flow/decap.tcl flow/report_stage.tcl

route: cts
	$(STAMP) $(FLOW_BUILD)/route.stamp --inputs $(FLOW_BUILD)/cts/$(TOP).odb $(CONSTRAINTS) $(ROUTE_HOOKS) \
	  --outputs $(FLOW_BUILD)/route/$(TOP).odb $(FLOW_BUILD)/route/$(TOP).def -- $(MAKE) do-route

do-route:
	rm -rf $(FLOW_BUILD)/route $(ORFS_RESULTS)/[56]_* && mkdir -p $(FLOW_BUILD)/route
	cp $(FLOW_BUILD)/cts/$(TOP).odb $(ORFS_RESULTS)/4_cts.odb
	$(ORFS) -o $(ORFS_RESULTS)/4_cts.odb -o $(ORFS_RESULTS)/4_cts.sdc route
	cp $(ORFS_RESULTS)/5_route.odb $(FLOW_BUILD)/route/$(TOP).odb
	grep -h -A12 "^Layer  *Resource" $(ORFS_HOME)/logs/ihp-sg13g2/$(TOP)/base/5_1_grt.log | tail -13 > $(REPORTS)/overflow_route.txt
	$(REPORT_STAGE) STAGE_ODB=5_route.odb STAGE_DEF=$(CURDIR)/$(FLOW_BUILD)/route/$(TOP).def STAGE_PARASITICS=extracted \
	  STAGE_REPORT=$(CURDIR)/$(REPORTS)/timing_route.txt STAGE_PATHS=$(CURDIR)/$(REPORTS)/paths_route.txt \
	  2>&1 | tee $(FLOW_BUILD)/route/report.log
	$(PYTHON) scripts/check_flow.py --logs $(ORFS_HOME)/logs/ihp-sg13g2/$(TOP)/base/5_*.log $(FLOW_BUILD)/route/report.log \
	  --route-log $(ORFS_HOME)/logs/ihp-sg13g2/$(TOP)/base/5_2_route.log \
	  --timing $(REPORTS)/timing_route.txt --worst-slack 0.0 --worst-hold 0.0
	head -7 $(REPORTS)/timing_route.txt

# post-route ECO on extracted parasitics: clock transition, hold margin, incremental routing, antennas and fill
# the hold margin stands a fifth over the 0.1 ns kept at the memories, for the scaled capacitance of the fast corner
ECO_HOOKS := flow/eco.tcl flow/clock_slew.tcl flow/decap.tcl scripts/scale_spef.py
ECO_HOLD_MARGIN := 0.12
ECO_REPAIR_DESIGN :=

eco: route
	$(STAMP) $(FLOW_BUILD)/eco.stamp --inputs $(FLOW_BUILD)/route/$(TOP).odb $(CONSTRAINTS) $(ECO_HOOKS) \
	  --outputs $(FLOW_BUILD)/eco/$(TOP).odb $(REPORTS)/eco.txt -- $(MAKE) do-eco ECO_REPAIR_DESIGN=$(ECO_REPAIR_DESIGN)

do-eco:
	rm -rf $(FLOW_BUILD)/eco && mkdir -p $(FLOW_BUILD)/eco $(REPORTS)
	$(ORFS) run RUN_SCRIPT=flow/eco.tcl ECO_INPUT=$(CURDIR)/$(FLOW_BUILD)/route/$(TOP).odb \
	  ECO_OUTPUT=$(CURDIR)/$(FLOW_BUILD)/eco/$(TOP).odb ECO_DIR=$(CURDIR)/$(FLOW_BUILD)/eco \
	  ECO_REPORT=$(CURDIR)/$(REPORTS)/eco.txt ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_REPAIR_DESIGN=$(ECO_REPAIR_DESIGN) \
	  2>&1 | tee $(FLOW_BUILD)/eco/eco.log
	$(PYTHON) scripts/check_flow.py --logs $(FLOW_BUILD)/eco/eco.log --route-log $(FLOW_BUILD)/eco/eco.log
	cat $(REPORTS)/eco.txt

# final database, DEF, netlist and the GDS merged with the cells' and memories' layouts
FINAL := $(FLOW_BUILD)/final/$(TOP)

final: eco
	$(STAMP) $(FLOW_BUILD)/final.stamp --inputs $(FLOW_BUILD)/eco/$(TOP).odb \
	  --outputs $(FINAL).odb $(FINAL).def $(FINAL).v $(FINAL).gds -- $(MAKE) do-final

do-final:
	rm -rf $(FLOW_BUILD)/final $(ORFS_RESULTS)/6_* && mkdir -p $(FLOW_BUILD)/final
	cp $(FLOW_BUILD)/eco/$(TOP).odb $(ORFS_RESULTS)/5_route.odb
	$(ORFS) -o $(ORFS_RESULTS)/5_route.odb -o $(ORFS_RESULTS)/5_route.sdc finish
	for kind in odb def v gds; do cp $(ORFS_RESULTS)/6_final.$$kind $(FINAL).$$kind; done
	$(PYTHON) scripts/check_flow.py --logs $(ORFS_HOME)/logs/ihp-sg13g2/$(TOP)/base/6_*.log

layout: final

# no TopMetal2 in the final layout, and the spacing check on a bad layout that must fail
check-tm2: final
	$(PYTHON) scripts/check_tm2.py --gds $(FINAL).gds --none
	$(PYTHON) tests/cases/tm2_close.py $(REPORTS)/tm2_close.gds
	if $(PYTHON) scripts/check_tm2.py --gds $(REPORTS)/tm2_close.gds > $(REPORTS)/check_tm2_bad.txt; then \
	  echo "FAIL  the check passed the layout of tests/cases/tm2_close.py"; exit 1; fi
	grep -q "^FAIL  TM2.bR  3.000 um" $(REPORTS)/check_tm2_bad.txt
	echo "PASS  the check fails the layout of tests/cases/tm2_close.py on TM2.bR"

# the flow check on a routing log that ends with violations, which it must fail
check-flow:
	if $(PYTHON) scripts/check_flow.py --logs tests/cases/route_violations.log --route-log tests/cases/route_violations.log \
	  > $(REPORTS)/check_flow_bad.txt; then echo "FAIL  the check passed tests/cases/route_violations.log"; exit 1; fi
	grep -q "^FAIL  detailed routing ends with 12 violations" $(REPORTS)/check_flow_bad.txt
	echo "PASS  the check fails tests/cases/route_violations.log"

# supply feed points where the chip's TopMetal2 straps would cross the block's TopMetal1 straps
power-sources: final
	$(PYTHON) scripts/power_sources.py --def $(FINAL).def --pitch 200 > $(FLOW_BUILD)/final/power_sources.toml
	{ sed -n 1,2p signoff/power_sources.toml; cat $(FLOW_BUILD)/final/power_sources.toml; } > $(FLOW_BUILD)/final/power_sources.committed
	cmp -s $(FLOW_BUILD)/final/power_sources.committed signoff/power_sources.toml || { echo "signoff/power_sources.toml differs from the final layout's feed points"; exit 1; }

# floorplan and scan targets, on the placed layout and on a bad input that must fail
CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --memories $(KIT_BUILD)/memories.txt \
  --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

check-floorplan: place
	$(CHECK_FLOORPLAN) --def $(FLOW_BUILD)/place/$(TOP).def --outline $(FLOW_BUILD)/outline.json --stitched
	if $(CHECK_FLOORPLAN) --def tests/cases/keepout_cell.def --outline tests/cases/keepout_cell.json \
	  --settings tests/cases/keepout_cell.mk > $(REPORTS)/check_floorplan_bad.txt; then \
	  echo "FAIL  the check passed tests/cases/keepout_cell.def"; exit 1; fi
	grep -q "^FAIL  keep-out  *cell u_astray" $(REPORTS)/check_floorplan_bad.txt
	echo "PASS  the check fails tests/cases/keepout_cell.def on its keep-out"

# equivalence of the placed netlist with the RTL
equivalence: place
	$(STAMP) $(FLOW_BUILD)/equivalence.stamp --inputs $(FLOW_BUILD)/place/$(TOP).v $(RTL_FILES) tools/equivalence.sh \
	  --outputs $(FLOW_BUILD)/equivalence/report.json -- $(MAKE) do-equivalence

# a make of its own, which reads the memory list and the outline written by the steps before
do-equivalence:
	$(EQUIV_RUN) $(TOP) $(FLOW_BUILD)/place/$(TOP).v $(FLOW_BUILD)/synth/stages $(FLOW_BUILD)/equivalence \
	  $(FLOW_BUILD)/synth/files.f $(SC_SLOW_LIB) $(MACRO_SLOW_LIBS)

# pictures of the placed and the final layout, drawn by OpenROAD itself from the DEF
picture: final
	$(MAKE) do-picture PICTURE_STAGE=place PICTURE_RESOLUTION=1.3
	$(MAKE) do-picture PICTURE_STAGE=final PICTURE_RESOLUTION=2.0

PICTURE_STAGE := final
PICTURE_RESOLUTION := 4.0

do-picture:
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  MACRO_LEFS="$(foreach macro,$(FLOW_MACROS),$(MEMORY_LEF_$(macro)))" PICTURE_DEF=$(FLOW_BUILD)/$(PICTURE_STAGE)/$(TOP).def \
	  PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) PICTURE=$(REPORTS)/$(PICTURE_STAGE).png \
	  openroad -exit -no_init flow/picture.tcl > $(FLOW_BUILD)/$(PICTURE_STAGE)/picture.log 2>&1
	test -s $(REPORTS)/$(PICTURE_STAGE).png

# sign-off
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/place/$(TOP).def --out $(BUILD)/signoff-early -j $(THREADS)

timing: final
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical --out $(BUILD)/signoff-timing -j $(THREADS)

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci -j $(THREADS)

# no control output unknown after reset, in a four-state simulation
xprop:
	bash scripts/check_xprop.sh

model:
	command -v rumur > /dev/null || apt-get install -y rumur || (apt-get update && apt-get install -y rumur)
	bash protocol/run_models.sh

# equivalence of the routed netlist with the RTL
equivalence-final: final
	$(EQUIV_RUN) $(TOP) $(FINAL).v $(FLOW_BUILD)/synth/stages $(FLOW_BUILD)/equivalence-final \
	  $(FLOW_BUILD)/synth/files.f $(SC_SLOW_LIB) $(MACRO_SLOW_LIBS)

# both releases' layouts, then each release's sign-off run with the project's own checks. The releases run side by
# side, each whole sign-off run on its own pinned thread count, and each whole run's peak memory and length are
# written beside its name in build/signoff-runs. A whole run on four threads peaked at 15.0 GB (release 2.0, run
# release-2.0), so three fit beside one another in the machine's 47 GB. Releases 1.0 to 1.5 keep their own goals
# (final and the ECOs' -final goals, then signoff-release-1-0 and the ECOs' signoff- goals), outside this one.
SIGNOFF_THREADS := 4
SIGNOFF_JOBS := 3
SIGNOFF_WHOLE = $(PYTHON) scripts/peak_memory.py --out $(BUILD)/signoff-runs/$(basename $(notdir $(1))).txt -- \
  signoff run $(1) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)
RELEASE_FINALS := release-fill grade-fill
RELEASE_SIGNOFFS := signoff-release signoff-grade

signoff:
	$(MAKE) $(RELEASE_FINALS)
	$(MAKE) -k -j $(SIGNOFF_JOBS) --output-sync=recurse $(RELEASE_SIGNOFFS)

# release 1.0: the project's own checks of the final layout, then the whole sign-off run
.PHONY: signoff-release-1-0

signoff-release-1-0: final
	$(MAKE) xprop check-tm2 check-flow power-sources equivalence-final
	$(MAKE) do-check-scan SCAN_NETLIST=$(FINAL).v
	$(CHECK_FLOORPLAN) --def $(FINAL).def --outline $(FLOW_BUILD)/outline.json --stitched --final
	status=0; \
	$(call SIGNOFF_WHOLE,$(SIGNOFF_CONFIG)) || status=$$?; \
	$(MAKE) check-clock-tree CLOCK_DB=$(FINAL).odb CLOCK_SPEF_DIR=$(BUILD)/signoff/$(TOP)/parasitics || status=1; \
	$(MAKE) paths PATHS_DB=$(FINAL).odb PATHS_SPEF_DIR=$(BUILD)/signoff/$(TOP)/parasitics || status=1; \
	exit $$status

CI_GOALS := release-bench grade-config release-config release-model-selftest release-xprop release-check-floorplan \
  release-equivalence release-early

ci:
	passed=0; failed=0; \
	for goal in $(CI_GOALS); do \
	  if $(MAKE) $$goal; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: make $$goal failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(KIT_BUILD) $(FLOW_BUILD) $(BUILD)/eco $(BUILD)/signoff-ci $(BUILD)/signoff-ci-dark-columns $(BUILD)/signoff-ci-earlier-strips $(BUILD)/signoff-ci-spare-cells $(BUILD)/signoff-early
