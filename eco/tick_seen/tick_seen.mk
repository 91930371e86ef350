# release 1.5: TICK_SEEN at STATUS bit 3, a metal-only change on release 1.4's routed and filled database

TICK := $(BUILD)/eco/tick_seen
TICK_PATCHES := $(sort $(wildcard eco/tick_seen/*.patch))
TICK_SOURCE := $(TICK)/source
TICK_SYNTH := $(TICK)/synth/$(TOP).v

.PHONY: tick-seen-source tick-seen-synth tick-seen-bench

# release 1.2's patched copy with the release 1.5 patches on top
tick-seen-source: earlier-strips-source
	$(STAMP) $(TICK)/source.stamp --inputs $(EARLIER_SOURCE)/files.f $(shell find $(EARLIER_SOURCE)/src -type f 2>/dev/null | sort) \
	  $(TICK_PATCHES) eco/tick_seen/source.py \
	  --outputs $(TICK_SOURCE)/design.json $(TICK_SOURCE)/files.f \
	  -- $(PYTHON) eco/tick_seen/source.py --base $(EARLIER_SOURCE)/src --patches $(TICK_PATCHES) --out $(TICK_SOURCE)

# lock, design and bench of release 1.5, as in CI
tick-seen-bench: tick-seen-source
	signoff run signoff/$(TOP)_tick_seen.toml --only lock,design,bench --out $(BUILD)/signoff-ci-tick-seen -j $(THREADS)

# the release 1.5 RTL, resynthesised with the release 1.0 script and settings
tick-seen-synth: tick-seen-source setup
	$(STAMP) $(TICK)/synth.stamp --inputs $(TICK_SOURCE)/files.f $(shell cat $(TICK_SOURCE)/files.f 2>/dev/null) $(CONSTRAINTS) tools/synth.tcl \
	  --outputs $(TICK_SYNTH) \
	  -- $(MAKE) do-synth FLOW_BUILD=$(TICK) RTL_FILES="$(shell cat $(TICK_SOURCE)/files.f 2>/dev/null)"

# release 1.4's final layout, whose DEF make rebuilds exactly
TICK_START := $(FILL_FINAL)
TICK_LIBS = $(SC_SLOW_LIB) $(MACRO_SLOW_LIBS)
TICK_CHANGED := eco/tick_seen/changed_registers.txt
TICK_KEPT := spare_c08_flop
TICK_UNSPARED = $(PYTHON) eco/tick_seen/unspared.py --keep $(TICK_KEPT) --names-from $(TICK_SYNTH) \
  --clear-from 'u_control_registers.status[0]$$_DFF_PP0_'

.PHONY: tick-seen-changes do-tick-seen-changes tick-seen-edit do-tick-seen-edit

# the change set, before any layout: release 1.4's final netlist against the resynthesised release 1.5 netlist,
# register by register, with the unused spare flops out of the first; a spare flop whose output reaches a
# functional pin must stop that step
tick-seen-changes: tick-seen-synth fill-final
	$(STAMP) $(TICK)/changes.stamp --inputs $(TICK_START).v $(TICK_SYNTH) $(TICK_CHANGED) eco/tick_seen/unspared.py \
	  eco/earlier_strips/check_changes.py tools/changed_points.sh tests/cases/spare_flop_loaded.py \
	  --outputs $(TICK)/changes/points.txt -- $(MAKE) do-tick-seen-changes

do-tick-seen-changes:
	rm -rf $(TICK)/changes && mkdir -p $(TICK)/changes
	$(TICK_UNSPARED) --netlist $(TICK_START).v --out $(TICK)/changes/release_1_4.v
	$(PYTHON) tests/cases/spare_flop_loaded.py --netlist $(TICK_START).v --out $(TICK)/changes/loaded.v
	if $(TICK_UNSPARED) --netlist $(TICK)/changes/loaded.v --out $(TICK)/changes/loaded_unspared.v \
	  > $(TICK)/changes/loaded.log 2>&1; then echo "FAIL  a spare flop with a functional load was taken out"; exit 1; fi
	grep "^unspared: spare_c09_flop drives more than scan inputs" $(TICK)/changes/loaded.log
	$(CHANGED_RUN) $(TICK)/changes/release_1_4.v $(TICK_SYNTH) $(TICK)/changes/work $(TICK)/changes/points.txt $(TICK_LIBS)
	$(PYTHON) eco/earlier_strips/check_changes.py --points $(TICK)/changes/points.txt --registers $(TICK_CHANGED)

# the edit before any layout: the change script on a copy of release 1.4's final database, stopped before routing,
# with its netlist written and the new paths timed on estimated parasitics; the netlist must equal the release 1.5
# RTL and, register by register, its resynthesised netlist
TICK_THREADS := 4
TICK_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk FLOW_BUILD=$(FLOW_BUILD) \
  KIT_BUILD=$(KIT_BUILD) NUM_CORES=$(TICK_THREADS) $(ORFS_TOOL)
TICK_EDIT := $(TICK)/edit
TICK_FILL_RULES := eco/fill/rules.json
TICK_FILL_CLASSES := $(FILL_CLASSES)
TICK_EXPECTED := --expected STA-3192

tick-seen-edit: tick-seen-changes
	$(STAMP) $(TICK)/edit.stamp --inputs $(TICK_START).odb $(TICK_START).v $(TICK_SYNTH) $(shell cat $(TICK_SOURCE)/files.f 2>/dev/null) \
	  eco/tick_seen/edit.tcl eco/spare_cells/metal_only.tcl eco/tick_seen/unspared.py tools/equivalence.sh \
	  tools/changed_points.sh constraints/flow.sdc \
	  --outputs $(TICK_EDIT)/$(TOP).v $(TICK_EDIT)/plan.txt -- $(MAKE) do-tick-seen-edit

do-tick-seen-edit:
	sha256sum --check eco/tick_seen/start.sha256
	rm -rf $(TICK_EDIT) && mkdir -p $(TICK_EDIT)
	$(TICK_ORFS) WORK_HOME=$(TICK_EDIT)/orfs run RUN_SCRIPT=eco/spare_cells/metal_only.tcl \
	  METAL_INPUT=$(abspath $(TICK_START)).odb METAL_EDIT=$(abspath eco/tick_seen/edit.tcl) \
	  METAL_OUTPUT=$(abspath $(TICK_EDIT))/unused.odb METAL_DIR=$(abspath $(TICK_EDIT)) \
	  METAL_REPORT=$(abspath $(TICK_EDIT))/plan.txt METAL_PLAN_NETLIST=$(abspath $(TICK_EDIT))/$(TOP).v \
	  METAL_FILL_RULES=$(abspath $(TICK_FILL_RULES)) METAL_FILL_CLASSES=$(abspath $(TICK_FILL_CLASSES)) \
	  2>&1 | tee $(TICK_EDIT)/edit.log
	$(PYTHON) scripts/check_flow.py --logs $(TICK_EDIT)/edit.log $(TICK_EXPECTED)
	grep "^plan: netlist written" $(TICK_EDIT)/plan.txt
	$(EQUIV_RUN) $(TOP) $(TICK_EDIT)/$(TOP).v $(TICK)/synth/stages $(TICK_EDIT)/equivalence $(TICK)/synth/files.f $(TICK_LIBS)
	$(TICK_UNSPARED) --netlist $(TICK_EDIT)/$(TOP).v --out $(TICK_EDIT)/unspared.v
	$(CHANGED_RUN) $(TICK_EDIT)/unspared.v $(TICK_SYNTH) $(TICK_EDIT)/paired $(TICK_EDIT)/paired.txt $(TICK_LIBS)
	test ! -s $(TICK_EDIT)/paired.txt
	echo "PASS  the edited netlist equals the release 1.5 RTL and its netlist, which release 1.4's differs from at 2 registers"

# the change on release 1.4's database by the route-only script: spares rewired, metal fill cleared along the new
# routes on every filled layer, the touched nets routed with every other wire held, antennas by layer change only
TICK_ECO_INPUTS = $(TICK_START).odb eco/tick_seen/start.sha256 eco/tick_seen/edit.tcl eco/spare_cells/metal_only.tcl \
  $(TICK_FILL_RULES) $(TICK_FILL_CLASSES) constraints/flow.sdc scripts/scale_spef.py

.PHONY: tick-seen-eco do-tick-seen-eco tick-seen-refill do-tick-seen-refill tick-seen-final do-tick-seen-final tick-seen

tick-seen-eco: tick-seen-edit
	$(STAMP) $(TICK)/eco.stamp --inputs $(TICK_ECO_INPUTS) \
	  --outputs $(TICK)/eco/$(TOP).odb $(TICK)/eco/cleared.txt $(TICK)/reports/metal_only.txt -- $(MAKE) do-tick-seen-eco

do-tick-seen-eco:
	sha256sum --check eco/tick_seen/start.sha256
	rm -rf $(TICK)/eco $(TICK)/orfs $(TICK)/reports && mkdir -p $(TICK)/eco $(TICK)/reports
	$(TICK_ORFS) WORK_HOME=$(TICK)/orfs run RUN_SCRIPT=eco/spare_cells/metal_only.tcl \
	  METAL_INPUT=$(abspath $(TICK_START)).odb METAL_EDIT=$(abspath eco/tick_seen/edit.tcl) \
	  METAL_OUTPUT=$(abspath $(TICK))/eco/$(TOP).odb METAL_DIR=$(abspath $(TICK))/eco \
	  METAL_REPORT=$(abspath $(TICK))/reports/metal_only.txt METAL_FILL_RULES=$(abspath $(TICK_FILL_RULES)) \
	  METAL_FILL_CLASSES=$(abspath $(TICK_FILL_CLASSES)) 2>&1 | tee $(TICK)/eco/eco.log
	$(PYTHON) scripts/check_flow.py --logs $(TICK)/eco/eco.log --route-log $(TICK)/eco/eco.log $(TICK_EXPECTED)
	test -s $(TICK)/eco/$(TOP).odb && test -s $(TICK)/eco/cleared.txt
	grep "^fill: " $(TICK)/reports/metal_only.txt

# refill of the cleared boxes on the metal layers, on a GDS streamed from the routed database
tick-seen-refill: tick-seen-eco
	$(STAMP) $(TICK)/refill.stamp --inputs $(TICK)/eco/$(TOP).odb $(TICK)/eco/cleared.txt $(FILL_TRIAL_RULES) \
	  $(TICK_FILL_CLASSES) eco/fill/fill.py eco/fill/insert_fill.tcl \
	  --outputs $(TICK)/refill/$(TOP).odb $(TICK)/reports/refill.txt -- $(MAKE) do-tick-seen-refill

do-tick-seen-refill:
	rm -rf $(TICK)/refill && mkdir -p $(TICK)/refill
	awk 'NF != 4 { exit 1 } { print }' $(TICK)/eco/cleared.txt > $(TICK)/refill/area.txt
	$(call fill_trial_finish,$(TICK)/eco/$(TOP).odb,$(TICK)/stream)
	$(FILL_TRIAL_ENGINE) --classes $(TICK_FILL_CLASSES) --gds $(TICK)/stream/results/ihp-sg13g2/$(TOP)/base/6_final.gds \
	  --area $(TICK)/refill/area.txt --metal-out $(TICK)/refill/metal.txt --report $(TICK)/refill/metal.json \
	  | tee $(TICK)/refill/metal.log
	$(call fill_trial_insert,$(TICK)/eco/$(TOP).odb,$(TICK)/refill/metal.txt,$(TICK)/refill/$(TOP).odb,$(TICK)/refill/insert.log)
	$(call fill_trial_count,$(TICK)/refill/metal.txt) | tee $(TICK)/reports/refill.txt

# final database, DEF and netlist by the finish stage; the GDS takes release 1.4's Activ and GatPoly fill, copied,
# and must then equal release 1.4's on every layer below the metal
TICK_FINAL := $(TICK)/final/$(TOP)

tick-seen-final: tick-seen-refill
	$(STAMP) $(TICK)/final.stamp --inputs $(TICK)/refill/$(TOP).odb $(TICK_START).gds $(TICK_START).def \
	  eco/fill/copy_front_end.py eco/fill/compare_front_end.py eco/spare_cells/changed_layers.py eco/tick_seen/changed_masks.py \
	  --outputs $(TICK_FINAL).odb $(TICK_FINAL).def $(TICK_FINAL).v $(TICK_FINAL).gds $(TICK)/reports/front_end.txt \
	  $(TICK)/reports/changed_layers.txt $(TICK)/reports/changed_masks.txt -- $(MAKE) do-tick-seen-final

do-tick-seen-final:
	rm -rf $(TICK)/final && mkdir -p $(TICK)/final
	$(call fill_trial_finish,$(TICK)/refill/$(TOP).odb,$(TICK)/orfs_final)
	for kind in odb def v; do cp $(TICK)/orfs_final/results/ihp-sg13g2/$(TOP)/base/6_final.$$kind $(TICK_FINAL).$$kind; done
	$(PYTHON) eco/fill/copy_front_end.py --released $(TICK_START).gds \
	  --changed $(TICK)/orfs_final/results/ihp-sg13g2/$(TOP)/base/6_final.gds --rules $(FILL_TRIAL_RULES) \
	  --out $(TICK_FINAL).gds
	$(PYTHON) eco/fill/compare_front_end.py --released $(TICK_START).gds --changed $(TICK_FINAL).gds \
	  --layer-table $(FILL_TRIAL_LAYERS) | tee $(TICK)/reports/front_end.txt
	$(PYTHON) eco/spare_cells/changed_layers.py --before $(TICK_START).def --after $(TICK_FINAL).def \
	  > $(TICK)/reports/changed_layers.txt
	tail -1 $(TICK)/reports/changed_layers.txt
	$(PYTHON) eco/tick_seen/changed_masks.py --released $(TICK_START).gds --changed $(TICK_FINAL).gds \
	  --layer-table $(FILL_TRIAL_LAYERS) | tee $(TICK)/reports/changed_masks.txt

tick-seen: tick-seen-final

# densities per layer after the change, against release 1.4's
tick-seen-density: tick-seen-final
	rm -rf $(TICK)/density && mkdir -p $(TICK)/density
	$(PYTHON) eco/fill/density.py --gds $(TICK_FINAL).gds --json $(TICK)/density/after.json | tee $(TICK)/density/after.txt

# sign-off of release 1.5, with the project's own checks: scan shift through every chain, floorplan targets,
# nothing on TopMetal2, the fill's distances, the clock tree and the path report on the sign-off run's parasitics,
# the fill-aware timing, electromigration of the grid and the signal nets, the spare check with the spares in use,
# and the bench's TICK_SEEN cases on release 1.4's RTL. The front-end comparison runs with the final GDS.
TICK_CHECKS := $(TICK)/checks
TICK_SIGNOFF_CONFIG := signoff/$(TOP)_tick_seen.toml
TICK_DENSITY_CONFIG := signoff/$(TOP)_tick_seen_density.toml
TICK_SIGNOFF := $(BUILD)/signoff/$(TOP)_tick_seen
TICK_TIMING := $(TICK)/timing

.PHONY: signoff-tick-seen signoff-tick-seen-density tick-seen-timing tick-seen-em tick-seen-spares tick-seen-config \
  tick-seen-density

signoff-tick-seen: tick-seen-final
	$(MAKE) do-check-scan SCAN_NETLIST=$(TICK_FINAL).v CHECKS=$(TICK_CHECKS)
	$(CHECK_FLOORPLAN) --def $(TICK_FINAL).def --outline $(FLOW_BUILD)/outline.json --stitched --final
	$(PYTHON) scripts/check_tm2.py --gds $(TICK_FINAL).gds --none
	$(PYTHON) eco/fill/check_fill.py --gds $(TICK_FINAL).gds --outline $(FILL_OUTLINE) --rules eco/fill/rules.json
	status=0; \
	$(call SIGNOFF_WHOLE,$(TICK_SIGNOFF_CONFIG)) || status=$$?; \
	$(MAKE) signoff-tick-seen-density || status=1; \
	$(MAKE) check-clock-tree CLOCK_DB=$(TICK_FINAL).odb CLOCK_SPEF_DIR=$(TICK_SIGNOFF)/parasitics \
	  CHECKS=$(TICK_CHECKS) || status=1; \
	$(MAKE) paths PATHS_DB=$(TICK_FINAL).odb PATHS_SPEF_DIR=$(TICK_SIGNOFF)/parasitics PATHS_DIR=$(TICK_CHECKS)/paths || status=1; \
	$(MAKE) tick-seen-timing || status=1; \
	$(MAKE) tick-seen-em || status=1; \
	$(MAKE) tick-seen-spares || status=1; \
	$(MAKE) tick-seen-density || status=1; \
	$(MAKE) tick-seen-bench-before || status=1; \
	exit $$status

signoff-tick-seen-density: tick-seen-final
	signoff run $(TICK_DENSITY_CONFIG) --only drc --out $(BUILD)/signoff/$(TOP)_tick_seen_density -j $(THREADS)

# the fill-aware timing and both electromigration checks on release 1.5 and its sign-off run
tick-seen-timing:
	$(MAKE) fill-timing FILL_TIMING_DIR=$(TICK_TIMING) FILL_TIMING_DB=$(TICK_FINAL).odb FILL_TIMING_DEF=$(TICK_FINAL).def \
	  FILL_TIMING_SPEF_DIR=$(TICK_SIGNOFF)/parasitics FILL_TIMING_SIGNOFF_REPORT=$(TICK_SIGNOFF)/report.json

tick-seen-em:
	$(MAKE) em EM_SIGNOFF=$(TICK_SIGNOFF) EM_DEF=$(TICK_FINAL).def EM_DIR=$(TICK)/em \
	  EM_FILL_BOUND=$(TICK_TIMING)/bound/bounds.tsv

# the spare check with the spares that release 1.5 uses, and the table of clusters marking them
tick-seen-spares:
	$(MAKE) spare-cells-check SPARE_FINAL_DEF=$(TICK_FINAL).def SPARE_START_DEF=$(EARLIER_FINAL).def \
	  SPARE_CHECKS=$(TICK_CHECKS)/spares SPARE_USED=eco/tick_seen/used_spares.txt

# release 1.5's configurations, read by sign-off, as in CI
tick-seen-config:
	signoff validate $(TICK_SIGNOFF_CONFIG)
	signoff validate $(TICK_DENSITY_CONFIG)

# picture of release 1.5's final layout, drawn by KLayout from the GDS with the kit's layer colours
.PHONY: tick-seen-picture

tick-seen-picture: tick-seen-final
	$(PYTHON) flow/picture_gds.py $(TICK_FINAL).gds $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
	  $(TICK)/final/layout.png > $(TICK)/final/picture.log 2>&1
	test -s $(TICK)/final/layout.png
