# a new implementation of a release from its patched source tree on release 1.5's outline and pins: the base flow's
# stages, the net classes and the fill of release 1.4, the sign-off run and the project's own checks, and the views
# A release sets the IMPL_ variables below on the command line of a recursive make (release 1.6's and the grade's make
# files).

IMPL ?= $(BUILD)/release_1_6
IMPL_PERIOD ?= 8.68
IMPL_BASE_GOAL ?= tick-seen-source
IMPL_BASE ?= $(TICK_SOURCE)
IMPL_PATCHES ?=
IMPL_CONSTRAINTS_DIR ?= constraints
IMPL_FUNC_SDC ?= $(IMPL_CONSTRAINTS_DIR)/func.sdc
IMPL_FLOW_SDC ?= constraints/flow_filled.sdc
IMPL_PLACE_SDC ?= $(IMPL_FLOW_SDC)
IMPL_CONSTRAINTS ?= constraints/common.sdc $(IMPL_FLOW_SDC) $(wildcard $(IMPL_CONSTRAINTS_DIR)/*.sdc)
IMPL_SIGNOFF_CONFIG ?= signoff/$(TOP)_1_6.toml
IMPL_DENSITY_CONFIG ?= signoff/$(TOP)_1_6_density.toml
IMPL_SPARE_OPTIONS ?= --base-flow --functional spare_c08_flop --chain-spread 1
IMPL_FILL_TOLERANCE ?= 0.005
IMPL_EM_HOT_FACTOR ?= 3
IMPL_MORE_CHECKS ?=
IMPL_VIEWS ?= $(BUILD)/views

IMPL_SOURCE = $(IMPL)/source
IMPL_FLOW = $(IMPL)/flow
IMPL_FINAL = $(IMPL_FLOW)/final/$(TOP)
IMPL_OUTLINE = $(IMPL_FLOW)/outline.json
IMPL_NAME = $(basename $(notdir $(IMPL_SIGNOFF_CONFIG)))
IMPL_SIGNOFF = $(BUILD)/signoff/$(IMPL_NAME)
IMPL_CHECKS = $(IMPL)/checks
IMPL_DIRECTORY = CONSTRAINTS_DIR=$(IMPL_CONSTRAINTS_DIR)

# the base flow's stages in the release's own folder, with its RTL, constraints and settings
IMPL_MAKE = $(MAKE) FLOW_BUILD=$(IMPL_FLOW) RTL_FILES="$(shell cat $(IMPL_SOURCE)/files.f 2>/dev/null)" \
  CONSTRAINTS="$(IMPL_CONSTRAINTS)" FUNC_SDC=$(IMPL_FUNC_SDC) FLOW_SDC=$(IMPL_FLOW_SDC) PLACE_SDC=$(IMPL_PLACE_SDC) \
  FLOW_CONFIG=flow/config_filled.mk FLOORPLAN_HOOKS="$(FLOORPLAN_HOOKS) flow/config_filled.mk flow/fastroute_filled.tcl" \
  PLACE_HOOKS="$(PLACE_HOOKS) flow/spares.tcl eco/spare_cells/grid.py" \
  CTS_HOOKS="$(CTS_HOOKS) flow/config_filled.mk flow/clock_trunk.tcl" ECO_HOOKS="$(ECO_HOOKS) flow/config_filled.mk" \
  ROUTE_HOOKS="$(ROUTE_HOOKS) flow/config_filled.mk flow/pre_global_route_filled.tcl"

.PHONY: impl-source impl-synth impl-place impl-cts impl-route impl-final impl-check-floorplan impl-equivalence impl-early

# the patched tree of the release below with this release's patches and period
impl-source: $(IMPL_BASE_GOAL)
	$(STAMP) $(IMPL)/source.stamp --inputs $(dir $(IMPL_BASE))files.f $(shell find $(IMPL_BASE) -type f 2>/dev/null | sort) \
	  $(IMPL_PATCHES) scripts/release_source.py \
	  --outputs $(IMPL_SOURCE)/design.json $(IMPL_SOURCE)/files.f \
	  -- $(PYTHON) scripts/release_source.py --base $(IMPL_BASE) --patches $(IMPL_PATCHES) --period $(IMPL_PERIOD) \
	  --out $(IMPL_SOURCE)

impl-synth: impl-source setup
	$(IMPL_MAKE) synth

impl-place: impl-source setup
	$(IMPL_MAKE) place

impl-cts: impl-source setup
	$(IMPL_MAKE) cts

impl-route: impl-source setup
	$(IMPL_MAKE) route

impl-final: impl-source setup
	$(IMPL_MAKE) final

# the floorplan check, the equivalence of the placed netlist with the RTL and sign-off's early run, on the placement
impl-check-floorplan: impl-source setup
	$(IMPL_MAKE) check-floorplan

impl-equivalence: impl-source setup
	$(IMPL_MAKE) equivalence

impl-early: impl-source setup
	$(IMPL_MAKE) early SIGNOFF_CONFIG=$(IMPL_SIGNOFF_CONFIG)

# the routed layout's parasitics as sign-off extracts them, in a folder of their own, for the net classes
IMPL_PARASITICS = $(IMPL)/start_parasitics
IMPL_CLASSES_DIR = $(IMPL)/classes
IMPL_CLASSES = $(IMPL_CLASSES_DIR)/classes.txt

.PHONY: impl-parasitics do-impl-parasitics impl-classes

impl-parasitics: impl-final
	$(STAMP) $(IMPL)/start_parasitics.stamp --inputs $(IMPL_FINAL).def $(IMPL_SIGNOFF_CONFIG) \
	  --outputs $(IMPL_PARASITICS)/parasitics/slow_1p08V_125C.spef -- $(MAKE) do-impl-parasitics

do-impl-parasitics:
	signoff run $(IMPL_SIGNOFF_CONFIG) --only parasitics --out $(IMPL_PARASITICS) -j $(THREADS) -D layout=$(IMPL_FINAL)
	test -s $(IMPL_PARASITICS)/parasitics/slow_1p08V_125C.spef

# net classes for the fill's keep-aways, derived from the release's own timing; paths that the widest keep-away
# leaves under the margin go on to the fill-aware timing check, which judges them
impl-classes: impl-parasitics
	$(STAMP) $(IMPL)/classes.stamp --inputs $(IMPL_FINAL).odb $(IMPL_FINAL).def \
	  $(IMPL_PARASITICS)/parasitics/slow_1p08V_125C.spef $(FILL_RULES) $(IMPL_CONSTRAINTS) eco/fill/net_classes.py \
	  eco/fill/net_classes.tcl eco/fill/fill_timing_session.tcl eco/fill/fill_bound.py tools/paths_timer.tcl \
	  --outputs $(IMPL_CLASSES) -- $(MAKE) do-fill-classes $(IMPL_DIRECTORY) \
	  FILL_CLASSES_DIR=$(IMPL_CLASSES_DIR) FILL_CLASSES_DB=$(IMPL_FINAL).odb FILL_CLASSES_DEF=$(IMPL_FINAL).def \
	  FILL_CLASSES_SPEF=$(IMPL_PARASITICS)/parasitics/slow_1p08V_125C.spef FILL_CLASSES_OPTIONS=--keep-stuck

.PHONY: impl-spares-check

# the spare clusters, placed by the base flow: their own check on the final layout, on a copy without one cluster and
# on a copy whose spare flop takes the name of release 1.5's TICK_SEEN register
impl-spares-check: impl-final
	$(MAKE) spare-cells-check FLOW_BUILD=$(IMPL_FLOW) SPARE_FINAL_DEF=$(IMPL_FINAL).def \
	  SPARE_START_DEF=$(IMPL_FLOW)/floorplan/$(TOP).def SPARE_CHECKS=$(IMPL_CHECKS)/spares \
	  SPARE_CHECK_OPTIONS="$(IMPL_SPARE_OPTIONS)" \
	  SPARE_TAKEN_NAME=spare_c08_flop SPARE_RENAMED_FLOP=spare_c08_scan_flop

# fill as in release 1.4: metal fill by net class into the routed database, then Activ and GatPoly fill in the GDS
IMPL_FILL = $(IMPL)/fill
IMPL_FILL_FINAL = $(IMPL_FILL)/final/$(TOP)
IMPL_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config_filled.mk FLOW_BUILD=$(IMPL_FLOW) \
  FLOW_SDC=$(IMPL_FLOW_SDC) KIT_BUILD=$(KIT_BUILD) NUM_CORES=$(THREADS) $(ORFS_TOOL)

.PHONY: impl-fill-metal do-impl-fill-metal impl-fill-eco do-impl-fill-eco impl-fill do-impl-fill

impl-fill-metal: impl-classes
	$(STAMP) $(IMPL_FILL)/metal.stamp --inputs $(IMPL_FINAL).gds $(IMPL_CLASSES) $(FILL_ENGINE) $(IMPL_OUTLINE) \
	  --outputs $(IMPL_FILL)/metal/fills.txt $(IMPL_FILL)/metal/report.json -- $(MAKE) do-impl-fill-metal

do-impl-fill-metal:
	rm -rf $(IMPL_FILL)/metal && mkdir -p $(IMPL_FILL)/metal
	timeout 1800 $(PYTHON) eco/fill/fill.py --gds $(IMPL_FINAL).gds --outline $(IMPL_OUTLINE) --rules eco/fill/rules.json \
	  --classes $(IMPL_CLASSES) --metal-out $(IMPL_FILL)/metal/fills.txt --report $(IMPL_FILL)/metal/report.json \
	  | tee $(IMPL_FILL)/metal/fill.log

impl-fill-eco: impl-fill-metal
	$(STAMP) $(IMPL_FILL)/eco.stamp --inputs $(IMPL_FINAL).odb $(IMPL_FILL)/metal/fills.txt eco/fill/insert_fill.tcl \
	  --outputs $(IMPL_FILL)/eco/$(TOP).odb -- $(MAKE) do-impl-fill-eco

do-impl-fill-eco:
	rm -rf $(IMPL_FILL)/eco && mkdir -p $(IMPL_FILL)/eco
	$(IMPL_ORFS) WORK_HOME=$(IMPL_FILL)/orfs_insert run RUN_SCRIPT=eco/fill/insert_fill.tcl \
	  FILL_INPUT=$(abspath $(IMPL_FINAL)).odb FILL_RECTS=$(abspath $(IMPL_FILL))/metal/fills.txt \
	  FILL_OUTPUT=$(abspath $(IMPL_FILL))/eco/$(TOP).odb 2>&1 | tee $(IMPL_FILL)/eco/eco.log
	$(PYTHON) scripts/check_flow.py --logs $(IMPL_FILL)/eco/eco.log
	test -s $(IMPL_FILL)/eco/$(TOP).odb

# the release's final database, DEF, netlist and GDS
impl-fill: impl-fill-eco
	$(STAMP) $(IMPL_FILL)/final.stamp --inputs $(IMPL_FILL)/eco/$(TOP).odb $(FILL_ENGINE) $(IMPL_OUTLINE) \
	  --outputs $(IMPL_FILL_FINAL).odb $(IMPL_FILL_FINAL).def $(IMPL_FILL_FINAL).v $(IMPL_FILL_FINAL).gds \
	  -- $(MAKE) do-impl-fill

do-impl-fill:
	rm -rf $(IMPL_FILL)/final $(IMPL_FILL)/orfs_final && mkdir -p $(IMPL_FILL)/final \
	  $(IMPL_FILL)/orfs_final/results/ihp-sg13g2/$(TOP)/base
	cp $(IMPL_FILL)/eco/$(TOP).odb $(IMPL_FILL)/orfs_final/results/ihp-sg13g2/$(TOP)/base/5_route.odb
	cp $(IMPL_FLOW_SDC) $(IMPL_FILL)/orfs_final/results/ihp-sg13g2/$(TOP)/base/5_route.sdc
	$(IMPL_ORFS) WORK_HOME=$(IMPL_FILL)/orfs_final -o $(IMPL_FILL)/orfs_final/results/ihp-sg13g2/$(TOP)/base/5_route.odb \
	  -o $(IMPL_FILL)/orfs_final/results/ihp-sg13g2/$(TOP)/base/5_route.sdc finish
	$(PYTHON) scripts/check_flow.py --logs $(IMPL_FILL)/orfs_final/logs/ihp-sg13g2/$(TOP)/base/6_*.log
	for kind in odb def v; do cp $(IMPL_FILL)/orfs_final/results/ihp-sg13g2/$(TOP)/base/6_final.$$kind $(IMPL_FILL_FINAL).$$kind; done
	timeout 1800 $(PYTHON) eco/fill/fill.py --gds $(IMPL_FILL)/orfs_final/results/ihp-sg13g2/$(TOP)/base/6_final.gds \
	  --outline $(IMPL_OUTLINE) --rules eco/fill/rules.json --report $(IMPL_FILL)/final/front_end.json \
	  --front-end-out $(IMPL_FILL_FINAL).gds | tee $(IMPL_FILL)/final/front_end.log

# sign-off of the release, with the project's own checks: scan shift through every chain, floorplan targets, nothing
# on TopMetal2, the fill's distances, the density configuration, the clock tree and the path report on the sign-off
# run's parasitics, the fill-aware timing at the release's period, both electromigration checks at its clock rate,
# the spare check, the four-state reset check, the densities and the release's own checks
.PHONY: impl-signoff impl-signoff-density impl-timing impl-em impl-config impl-xprop impl-views impl-density impl-macro-pins \
  impl-gain-pins

impl-signoff: impl-fill
	$(MAKE) do-check-scan SCAN_NETLIST=$(IMPL_FILL_FINAL).v CHECKS=$(IMPL_CHECKS)
	$(CHECK_FLOORPLAN) --def $(IMPL_FILL_FINAL).def --outline $(IMPL_OUTLINE) --stitched --final
	$(PYTHON) scripts/check_tm2.py --gds $(IMPL_FILL_FINAL).gds --none
	$(PYTHON) eco/fill/check_fill.py --gds $(IMPL_FILL_FINAL).gds --outline $(IMPL_OUTLINE) --rules eco/fill/rules.json
	status=0; \
	$(call SIGNOFF_WHOLE,$(IMPL_SIGNOFF_CONFIG)) || status=$$?; \
	$(MAKE) impl-signoff-density || status=1; \
	$(MAKE) check-clock-tree $(IMPL_DIRECTORY) CLOCK_DB=$(IMPL_FILL_FINAL).odb CLOCK_SPEF_DIR=$(IMPL_SIGNOFF)/parasitics \
	  CHECKS=$(IMPL_CHECKS) || status=1; \
	$(MAKE) paths $(IMPL_DIRECTORY) PATHS_DB=$(IMPL_FILL_FINAL).odb PATHS_SPEF_DIR=$(IMPL_SIGNOFF)/parasitics \
	  PATHS_DIR=$(IMPL_CHECKS)/paths PATHS_CUT_NET='u_scheduler\.flush_pending' || status=1; \
	$(MAKE) impl-timing || status=1; \
	$(MAKE) impl-em || status=1; \
	$(MAKE) impl-spares-check || status=1; \
	$(MAKE) impl-xprop || status=1; \
	$(MAKE) impl-density || status=1; \
	$(MAKE) impl-macro-pins || status=1; \
	$(MAKE) impl-gain-pins || status=1; \
	for goal in $(IMPL_MORE_CHECKS); do $(MAKE) $$goal || status=1; done; \
	exit $$status

impl-signoff-density: impl-fill
	signoff run $(IMPL_DENSITY_CONFIG) --only drc --out $(BUILD)/signoff/$(basename $(notdir $(IMPL_DENSITY_CONFIG))) \
	  -j $(THREADS)

# the fill-aware timing at the release's period and both electromigration checks at its clock rate, on the layout and
# its sign-off run
impl-timing:
	$(MAKE) fill-timing fill-timing-bad $(IMPL_DIRECTORY) FILL_CLASSES=$(IMPL_CLASSES) FILL_TIMING_DIR=$(IMPL)/timing \
	  FILL_TIMING_BAD=$(IMPL)/timing_bad FILL_TIMING_TOLERANCE=$(IMPL_FILL_TOLERANCE) \
	  FILL_TIMING_DB=$(IMPL_FILL_FINAL).odb FILL_TIMING_DEF=$(IMPL_FILL_FINAL).def \
	  FILL_TIMING_SPEF_DIR=$(IMPL_SIGNOFF)/parasitics FILL_TIMING_SIGNOFF_REPORT=$(IMPL_SIGNOFF)/report.json

impl-em:
	$(MAKE) em EM_SIGNOFF=$(IMPL_SIGNOFF) EM_DEF=$(IMPL_FILL_FINAL).def EM_DIR=$(IMPL)/em \
	  EM_FILL_BOUND=$(IMPL)/timing/bound/bounds.tsv EM_HOT_FACTOR=$(IMPL_EM_HOT_FACTOR)

# the release's configurations, read by sign-off, and its lock, design and bench, as in CI
impl-config: impl-source
	signoff validate $(IMPL_SIGNOFF_CONFIG)
	signoff validate $(IMPL_DENSITY_CONFIG)
	signoff run $(IMPL_SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-ci-$(IMPL_NAME) -j $(THREADS)

# no control output unknown after reset, in a four-state simulation of the release's RTL
impl-xprop: impl-source
	XPROP_OUT=$(IMPL)/xprop bash scripts/check_xprop.sh $$(cat $(IMPL_SOURCE)/files.f)

# hand-off views from the filled layout and the sign-off run's parasitics; the pin table must equal the document's
impl-views: impl-fill
	$(MAKE) release-views VIEWS=$(IMPL_VIEWS) VIEW_LAYOUT=$(IMPL_FILL_FINAL) VIEW_OUTLINE=$(IMPL_OUTLINE) \
	  VIEW_PARASITICS=$(IMPL_SIGNOFF)/parasitics VIEW_CONSTRAINTS=$(IMPL_CONSTRAINTS_DIR)

# densities per layer of the filled layout
impl-density: impl-fill
	rm -rf $(IMPL)/density && mkdir -p $(IMPL)/density
	$(PYTHON) eco/fill/density.py --gds $(IMPL_FILL_FINAL).gds --json $(IMPL)/density/after.json | tee $(IMPL)/density/after.txt

# no register with an asynchronous clear reaches a pin of a gain macro through logic alone, the clock pins reach
# core_clk through buffers and every pin is connected, on the synthesized and the final netlist; release 1.5's
# netlist, whose enables clear asynchronously, must fail, with latches behind those registers too, and so must the
# final netlist with a gain macro's clock behind logic or its enable left open
CHECK_MACRO_PINS = $(PYTHON) scripts/check_macro_pins.py --liberty $(SC_SLOW_LIB) \
  $(foreach macro,$(FLOW_MACROS),--liberty $(MEMORY_SLOW_$(macro))) --macro RM_IHPSG13_1P_64x64_c2_bm_bist \
  --reset-port core_rst_n --reset-port reg_rst_n --clock-port core_clk
IMPL_MACRO_PINS = $(IMPL_CHECKS)/macro_pins

define macro_pins_bad
$(CHECK_MACRO_PINS) --netlist $(IMPL_MACRO_PINS)/$(1).v > $(IMPL_MACRO_PINS)/$(1).txt || true
grep -q "^check_macro_pins: FAIL" $(IMPL_MACRO_PINS)/$(1).txt || { echo "FAIL  the check passed $(2)"; exit 1; }
grep -q "$(3)" $(IMPL_MACRO_PINS)/$(1).txt
echo "PASS  the check fails $(2)"
endef

impl-macro-pins: impl-fill tick-seen-synth
	rm -rf $(IMPL_MACRO_PINS) && mkdir -p $(IMPL_MACRO_PINS)
	$(CHECK_MACRO_PINS) --netlist $(IMPL_FLOW)/synth/$(TOP).v | tee $(IMPL_MACRO_PINS)/synth.txt
	$(CHECK_MACRO_PINS) --netlist $(IMPL_FILL_FINAL).v | tee $(IMPL_MACRO_PINS)/final.txt
	cp $(TICK_SYNTH) $(IMPL_MACRO_PINS)/release_1_5.v
	$(call macro_pins_bad,release_1_5,release 1.5's netlist,^FAIL .*u_macro/A_MEN.*macro_enable.* has RESET_B)
	$(PYTHON) tests/cases/macro_pins_bad.py --netlist $(TICK_SYNTH) --fault latch --out $(IMPL_MACRO_PINS)/latch.v
	$(call macro_pins_bad,latch,release 1.5's netlist with latches behind the enables,^FAIL .*u_macro/A_MEN.*macro_enable.* has RESET_B)
	$(PYTHON) tests/cases/macro_pins_bad.py --netlist $(IMPL_FILL_FINAL).v --fault clock --out $(IMPL_MACRO_PINS)/clock.v
	$(call macro_pins_bad,clock,the final netlist with a gated macro clock,^FAIL .*u_macro/A_CLK.* which is no buffer)
	$(PYTHON) tests/cases/macro_pins_bad.py --netlist $(IMPL_FILL_FINAL).v --fault open --out $(IMPL_MACRO_PINS)/open.v
	$(call macro_pins_bad,open,the final netlist with an open enable,^FAIL .*u_macro/A_MEN: 0 of 1 bits connected)

# the gain macros' enable and write pins, watched by a checker bound to the macro in the simulator, in the bench's two
# reset runs at the release's period; the same runs with the enables' asynchronous clear put back must fail on it
IMPL_GAIN_PINS = $(IMPL)/gain_pins
IMPL_GAIN_RUNS := "+test=core_reset +seed=7" "+test=both_resets +seed=9"

impl-gain-pins: impl-source
	rm -rf $(IMPL_GAIN_PINS) && mkdir -p $(IMPL_GAIN_PINS)
	$(BOUND_BENCH_RUN) $(IMPL_SOURCE)/src tests/bench/gain_enable_check.sv $(IMPL_GAIN_PINS)/runs $(IMPL_PERIOD) \
	  $(IMPL_GAIN_RUNS)
	cp -r $(IMPL_SOURCE)/src $(IMPL_GAIN_PINS)/async_clear
	patch -p5 --no-backup-if-mismatch -d $(IMPL_GAIN_PINS)/async_clear -i $(CURDIR)/tests/faults/gain_enable_async_clear.patch
	if $(BOUND_BENCH_RUN) $(IMPL_GAIN_PINS)/async_clear tests/bench/gain_enable_check.sv $(IMPL_GAIN_PINS)/async_clear_runs \
	  $(IMPL_PERIOD) $(IMPL_GAIN_RUNS) > $(IMPL_GAIN_PINS)/async_clear.txt 2>&1; then \
	  echo "FAIL  the checker passed the gain macros' enables with their asynchronous clear"; exit 1; fi
	grep -m 1 "A_MEN and A_WEN went from" $(IMPL_GAIN_PINS)/async_clear.txt
	echo "PASS  the checker fails the gain macros' enables with their asynchronous clear"
