# release 2.0: the 128 MHz grade, a new implementation of release 1.5's function on its outline and pins

GRADE := $(BUILD)/grade_128mhz
GRADE_PERIOD := 7.8125
GRADE_PATCHES := $(sort $(wildcard grade_128mhz/*.patch))
GRADE_SOURCE := $(GRADE)/source
GRADE_FLOW := $(GRADE)/flow
GRADE_FINAL := $(GRADE_FLOW)/final/$(TOP)
GRADE_CONSTRAINTS := constraints/common.sdc $(wildcard constraints/grade_128mhz/*.sdc)

# the base flow's stages in the grade's own folder, with its RTL, constraints and settings
GRADE_MAKE = $(MAKE) FLOW_BUILD=$(GRADE_FLOW) RTL_FILES="$(shell cat $(GRADE_SOURCE)/files.f 2>/dev/null)" \
  CONSTRAINTS="$(GRADE_CONSTRAINTS)" FUNC_SDC=constraints/grade_128mhz/func.sdc FLOW_SDC=constraints/grade_128mhz/flow.sdc \
  PLACE_SDC=constraints/grade_128mhz/place.sdc \
  FLOW_CONFIG=flow/config_128mhz.mk FLOORPLAN_HOOKS="$(FLOORPLAN_HOOKS) flow/config_128mhz.mk flow/fastroute_128mhz.tcl" \
  PLACE_HOOKS="$(PLACE_HOOKS) flow/spares.tcl eco/spare_cells/grid.py" \
  CTS_HOOKS="$(CTS_HOOKS) flow/config_128mhz.mk flow/clock_trunk.tcl" ECO_HOOKS="$(ECO_HOOKS) flow/config_128mhz.mk" \
  ROUTE_HOOKS="$(ROUTE_HOOKS) flow/config_128mhz.mk flow/pre_global_route_128mhz.tcl"

.PHONY: grade-source grade-synth grade-place grade-cts grade-route grade-final

# release 1.5's patched copy with the grade's timing changes and period
grade-source: tick-seen-source
	$(STAMP) $(GRADE)/source.stamp --inputs $(TICK_SOURCE)/files.f $(shell find $(TICK_SOURCE)/src -type f 2>/dev/null | sort) \
	  $(GRADE_PATCHES) grade_128mhz/source.py \
	  --outputs $(GRADE_SOURCE)/design.json $(GRADE_SOURCE)/files.f \
	  -- $(PYTHON) grade_128mhz/source.py --base $(TICK_SOURCE)/src --patches $(GRADE_PATCHES) --period $(GRADE_PERIOD) \
	  --out $(GRADE_SOURCE)

grade-synth: grade-source setup
	$(GRADE_MAKE) synth

grade-place: grade-source setup
	$(GRADE_MAKE) place

grade-cts: grade-source setup
	$(GRADE_MAKE) cts

grade-route: grade-source setup
	$(GRADE_MAKE) route

grade-final: grade-source setup
	$(GRADE_MAKE) final

# the routed layout's parasitics as sign-off extracts them, in a folder of their own, for the net classes
GRADE_SIGNOFF_CONFIG := signoff/$(TOP)_128mhz.toml
GRADE_PARASITICS := $(GRADE)/start_parasitics
GRADE_CLASSES_DIR := $(GRADE)/classes
GRADE_CLASSES := $(GRADE_CLASSES_DIR)/classes.txt

.PHONY: grade-parasitics do-grade-parasitics grade-classes

grade-parasitics: grade-final
	$(STAMP) $(GRADE)/start_parasitics.stamp --inputs $(GRADE_FINAL).def $(GRADE_SIGNOFF_CONFIG) \
	  --outputs $(GRADE_PARASITICS)/parasitics/slow_1p08V_125C.spef -- $(MAKE) do-grade-parasitics

do-grade-parasitics:
	signoff run $(GRADE_SIGNOFF_CONFIG) --only parasitics --out $(GRADE_PARASITICS) -j $(THREADS) -D layout=$(GRADE_FINAL)
	test -s $(GRADE_PARASITICS)/parasitics/slow_1p08V_125C.spef

# net classes for the fill's keep-aways, derived again from the grade's own timing; paths that the widest keep-away
# leaves under the margin go on to the fill-aware timing check, which judges them
grade-classes: grade-parasitics
	$(STAMP) $(GRADE)/classes.stamp --inputs $(GRADE_FINAL).odb $(GRADE_FINAL).def \
	  $(GRADE_PARASITICS)/parasitics/slow_1p08V_125C.spef $(FILL_RULES) $(GRADE_CONSTRAINTS) eco/fill/net_classes.py \
	  eco/fill/net_classes.tcl eco/fill/fill_timing_session.tcl eco/fill/fill_bound.py tools/paths_timer.tcl \
	  --outputs $(GRADE_CLASSES) -- $(MAKE) do-fill-classes CONSTRAINTS_DIR=constraints/grade_128mhz \
	  FILL_CLASSES_DIR=$(GRADE_CLASSES_DIR) FILL_CLASSES_DB=$(GRADE_FINAL).odb FILL_CLASSES_DEF=$(GRADE_FINAL).def \
	  FILL_CLASSES_SPEF=$(GRADE_PARASITICS)/parasitics/slow_1p08V_125C.spef FILL_CLASSES_OPTIONS=--keep-stuck

.PHONY: grade-spares-check

# the grade's spare clusters, placed by its base flow: their own check on the final layout, on a copy without one
# cluster and on a copy whose spare flop takes the name of release 1.5's TICK_SEEN register
grade-spares-check: grade-final
	$(MAKE) spare-cells-check FLOW_BUILD=$(GRADE_FLOW) SPARE_FINAL_DEF=$(GRADE_FINAL).def \
	  SPARE_START_DEF=$(GRADE_FLOW)/floorplan/$(TOP).def SPARE_CHECKS=$(GRADE)/checks/spares \
	  SPARE_CHECK_OPTIONS="--base-flow --functional spare_c08_flop --chain-spread 1" \
	  SPARE_TAKEN_NAME=spare_c08_flop SPARE_RENAMED_FLOP=spare_c08_scan_flop

# fill as in release 1.4: metal fill by net class into the routed database, then Activ and GatPoly fill in the GDS
GRADE_FILL := $(GRADE)/fill
GRADE_FILL_FINAL := $(GRADE_FILL)/final/$(TOP)
GRADE_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config_128mhz.mk FLOW_BUILD=$(GRADE_FLOW) \
  KIT_BUILD=$(KIT_BUILD) NUM_CORES=$(THREADS) $(ORFS_TOOL)
GRADE_OUTLINE := $(GRADE_FLOW)/outline.json

.PHONY: grade-fill-metal do-grade-fill-metal grade-fill-eco do-grade-fill-eco grade-fill do-grade-fill

grade-fill-metal: grade-classes
	$(STAMP) $(GRADE_FILL)/metal.stamp --inputs $(GRADE_FINAL).gds $(GRADE_CLASSES) $(FILL_ENGINE) $(GRADE_OUTLINE) \
	  --outputs $(GRADE_FILL)/metal/fills.txt $(GRADE_FILL)/metal/report.json -- $(MAKE) do-grade-fill-metal

do-grade-fill-metal:
	rm -rf $(GRADE_FILL)/metal && mkdir -p $(GRADE_FILL)/metal
	timeout 1800 $(PYTHON) eco/fill/fill.py --gds $(GRADE_FINAL).gds --outline $(GRADE_OUTLINE) --rules eco/fill/rules.json \
	  --classes $(GRADE_CLASSES) --metal-out $(GRADE_FILL)/metal/fills.txt --report $(GRADE_FILL)/metal/report.json \
	  | tee $(GRADE_FILL)/metal/fill.log

grade-fill-eco: grade-fill-metal
	$(STAMP) $(GRADE_FILL)/eco.stamp --inputs $(GRADE_FINAL).odb $(GRADE_FILL)/metal/fills.txt eco/fill/insert_fill.tcl \
	  --outputs $(GRADE_FILL)/eco/$(TOP).odb -- $(MAKE) do-grade-fill-eco

do-grade-fill-eco:
	rm -rf $(GRADE_FILL)/eco && mkdir -p $(GRADE_FILL)/eco
	$(GRADE_ORFS) WORK_HOME=$(GRADE_FILL)/orfs_insert run RUN_SCRIPT=eco/fill/insert_fill.tcl \
	  FILL_INPUT=$(abspath $(GRADE_FINAL)).odb FILL_RECTS=$(abspath $(GRADE_FILL))/metal/fills.txt \
	  FILL_OUTPUT=$(abspath $(GRADE_FILL))/eco/$(TOP).odb 2>&1 | tee $(GRADE_FILL)/eco/eco.log
	$(PYTHON) scripts/check_flow.py --logs $(GRADE_FILL)/eco/eco.log
	test -s $(GRADE_FILL)/eco/$(TOP).odb

# the release's final database, DEF, netlist and GDS
grade-fill: grade-fill-eco
	$(STAMP) $(GRADE_FILL)/final.stamp --inputs $(GRADE_FILL)/eco/$(TOP).odb $(FILL_ENGINE) $(GRADE_OUTLINE) \
	  --outputs $(GRADE_FILL_FINAL).odb $(GRADE_FILL_FINAL).def $(GRADE_FILL_FINAL).v $(GRADE_FILL_FINAL).gds \
	  -- $(MAKE) do-grade-fill

do-grade-fill:
	rm -rf $(GRADE_FILL)/final $(GRADE_FILL)/orfs_final && mkdir -p $(GRADE_FILL)/final \
	  $(GRADE_FILL)/orfs_final/results/ihp-sg13g2/$(TOP)/base
	cp $(GRADE_FILL)/eco/$(TOP).odb $(GRADE_FILL)/orfs_final/results/ihp-sg13g2/$(TOP)/base/5_route.odb
	cp constraints/grade_128mhz/flow.sdc $(GRADE_FILL)/orfs_final/results/ihp-sg13g2/$(TOP)/base/5_route.sdc
	$(GRADE_ORFS) WORK_HOME=$(GRADE_FILL)/orfs_final -o $(GRADE_FILL)/orfs_final/results/ihp-sg13g2/$(TOP)/base/5_route.odb \
	  -o $(GRADE_FILL)/orfs_final/results/ihp-sg13g2/$(TOP)/base/5_route.sdc finish
	$(PYTHON) scripts/check_flow.py --logs $(GRADE_FILL)/orfs_final/logs/ihp-sg13g2/$(TOP)/base/6_*.log
	for kind in odb def v; do cp $(GRADE_FILL)/orfs_final/results/ihp-sg13g2/$(TOP)/base/6_final.$$kind $(GRADE_FILL_FINAL).$$kind; done
	timeout 1800 $(PYTHON) eco/fill/fill.py --gds $(GRADE_FILL)/orfs_final/results/ihp-sg13g2/$(TOP)/base/6_final.gds \
	  --outline $(GRADE_OUTLINE) --rules eco/fill/rules.json --report $(GRADE_FILL)/final/front_end.json \
	  --front-end-out $(GRADE_FILL_FINAL).gds | tee $(GRADE_FILL)/final/front_end.log

# sign-off of release 2.0, with the project's own checks: scan shift through every chain, floorplan targets, nothing
# on TopMetal2, the fill's distances, the density configuration, the clock tree and the path report on the sign-off
# run's parasitics, the fill-aware timing at the grade's period, both electromigration checks at its clock rate, the
# spare check, the table proofs, the four-state reset check and the comparison with release 1.5
GRADE_CHECKS := $(GRADE)/checks
GRADE_SIGNOFF := $(BUILD)/signoff/$(TOP)_128mhz
GRADE_DENSITY_CONFIG := signoff/$(TOP)_128mhz_density.toml
GRADE_DIRECTORY := CONSTRAINTS_DIR=constraints/grade_128mhz

.PHONY: signoff-grade signoff-grade-density grade-timing grade-em grade-config

signoff-grade: grade-fill
	$(MAKE) do-check-scan SCAN_NETLIST=$(GRADE_FILL_FINAL).v CHECKS=$(GRADE_CHECKS)
	$(CHECK_FLOORPLAN) --def $(GRADE_FILL_FINAL).def --outline $(GRADE_OUTLINE) --stitched --final
	$(PYTHON) scripts/check_tm2.py --gds $(GRADE_FILL_FINAL).gds --none
	$(PYTHON) eco/fill/check_fill.py --gds $(GRADE_FILL_FINAL).gds --outline $(GRADE_OUTLINE) --rules eco/fill/rules.json
	status=0; \
	$(call SIGNOFF_WHOLE,$(GRADE_SIGNOFF_CONFIG)) || status=$$?; \
	$(MAKE) signoff-grade-density || status=1; \
	$(MAKE) check-clock-tree $(GRADE_DIRECTORY) CLOCK_DB=$(GRADE_FILL_FINAL).odb CLOCK_SPEF_DIR=$(GRADE_SIGNOFF)/parasitics \
	  CHECKS=$(GRADE_CHECKS) || status=1; \
	$(MAKE) paths $(GRADE_DIRECTORY) PATHS_DB=$(GRADE_FILL_FINAL).odb PATHS_SPEF_DIR=$(GRADE_SIGNOFF)/parasitics \
	  PATHS_DIR=$(GRADE_CHECKS)/paths PATHS_CUT_NET='u_scheduler\.flush_pending' || status=1; \
	$(MAKE) grade-timing || status=1; \
	$(MAKE) grade-em || status=1; \
	$(MAKE) grade-spares-check || status=1; \
	$(MAKE) grade-table-proofs || status=1; \
	$(MAKE) grade-changes || status=1; \
	$(MAKE) grade-xprop || status=1; \
	$(MAKE) grade-density || status=1; \
	exit $$status

signoff-grade-density: grade-fill
	signoff run $(GRADE_DENSITY_CONFIG) --only drc --out $(BUILD)/signoff/$(TOP)_128mhz_density -j $(THREADS)

# the fill-aware timing at 7.8125 ns and both electromigration checks at 128 MHz, on the grade and its sign-off run
# The check's timing without the bound must agree with sign-off's to 8 ps here, since the worst func setup path at
# the fast corner ends at a bank's A_MEN, where the two timers take the memories' slew thresholds apart by up to 7.8 ps
# (run paths-1).
grade-timing:
	$(MAKE) fill-timing fill-timing-bad $(GRADE_DIRECTORY) FILL_CLASSES=$(GRADE_CLASSES) FILL_TIMING_DIR=$(GRADE)/timing \
	  FILL_TIMING_BAD=$(GRADE)/timing_bad FILL_TIMING_TOLERANCE=0.008 \
	  FILL_TIMING_DB=$(GRADE_FILL_FINAL).odb FILL_TIMING_DEF=$(GRADE_FILL_FINAL).def \
	  FILL_TIMING_SPEF_DIR=$(GRADE_SIGNOFF)/parasitics FILL_TIMING_SIGNOFF_REPORT=$(GRADE_SIGNOFF)/report.json

# The grade's clock root draws about 0.15 of its 125 C limit, so its failing case raises the root's rate ten times.
grade-em:
	$(MAKE) em EM_SIGNOFF=$(GRADE_SIGNOFF) EM_DEF=$(GRADE_FILL_FINAL).def EM_DIR=$(GRADE)/em \
	  EM_FILL_BOUND=$(GRADE)/timing/bound/bounds.tsv EM_HOT_FACTOR=10

# the grade's configurations, read by sign-off, and its lock, design and bench at 7.8125 ns, as in CI
grade-config: grade-source
	signoff validate $(GRADE_SIGNOFF_CONFIG)
	signoff validate $(GRADE_DENSITY_CONFIG)
	signoff run $(GRADE_SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-ci-grade -j $(THREADS)

# release 1.5's RTL, resynthesised, against the grade's synthesis at its own period, register by register; every
# register is kept, so no compare point may differ
GRADE_CHANGES := $(GRADE)/changes

.PHONY: grade-changes do-grade-changes

grade-changes: grade-synth tick-seen-synth
	$(STAMP) $(GRADE_CHANGES)/changes.stamp --inputs $(TICK_SYNTH) $(GRADE_FLOW)/synth/$(TOP).v tools/changed_points.sh \
	  --outputs $(GRADE_CHANGES)/points.txt -- $(MAKE) do-grade-changes

do-grade-changes:
	rm -rf $(GRADE_CHANGES) && mkdir -p $(GRADE_CHANGES)
	$(CHANGED_RUN) $(TICK_SYNTH) $(GRADE_FLOW)/synth/$(TOP).v $(GRADE_CHANGES)/work $(GRADE_CHANGES)/points.txt $(TICK_LIBS)
	test ! -s $(GRADE_CHANGES)/points.txt || { echo "FAIL  registers differ from release 1.5:"; cat $(GRADE_CHANGES)/points.txt; exit 1; }
	echo "PASS  every register of the grade's netlist equals release 1.5's"

# no control output unknown after reset, in a four-state simulation of the grade's RTL
.PHONY: grade-xprop

grade-xprop: grade-source
	XPROP_OUT=$(GRADE)/xprop bash scripts/check_xprop.sh $$(cat $(GRADE_SOURCE)/files.f)

# the grade's hand-off views beside release 1.5's, from its filled layout and its sign-off run's parasitics; its pin
# table must equal release 1.5's
.PHONY: grade-views

grade-views: grade-fill
	$(MAKE) release-views VIEWS=$(BUILD)/views_128mhz VIEW_LAYOUT=$(GRADE_FILL_FINAL) VIEW_OUTLINE=$(GRADE_OUTLINE) \
	  VIEW_PARASITICS=$(GRADE_SIGNOFF)/parasitics VIEW_CONSTRAINTS=constraints/grade_128mhz

# densities per layer of the grade's filled layout
.PHONY: grade-density

grade-density: grade-fill
	rm -rf $(GRADE)/density && mkdir -p $(GRADE)/density
	$(PYTHON) eco/fill/density.py --gds $(GRADE_FILL_FINAL).gds --json $(GRADE)/density/after.json | tee $(GRADE)/density/after.txt
