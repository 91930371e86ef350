# the metal-only trial on a filled layout, outside the releases: fill on the spare layout of release 1.1, then the
# spare trial's change there by eco/spare_cells/metal_only.tcl, with the fill cleared along the new routes and
# refilled

FILL_TRIAL := $(BUILD)/eco/fill/trial
FILL_TRIAL_BASE := $(BUILD)/eco/fill/trial_base
FILL_TRIAL_START := $(BUILD)/eco/spare_cells/trial_base/$(TOP)
FILL_TRIAL_POINTS := $(BUILD)/eco/spare_cells/trial_base/points/points.tcl
FILL_TRIAL_TERMS := $(BUILD)/eco/earlier_strips/edit/terms.tcl
FILL_TRIAL_FINAL := $(FILL_TRIAL)/final/$(TOP)
FILL_TRIAL_RULES := eco/fill/rules.json
FILL_TRIAL_CLASSES := $(BUILD)/eco/fill/classes/classes.txt
FILL_TRIAL_OUTLINE := $(FLOW_BUILD)/outline.json
FILL_TRIAL_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
FILL_TRIAL_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk FLOW_BUILD=$(FLOW_BUILD) \
  KIT_BUILD=$(KIT_BUILD) NUM_CORES=$(TRIAL_THREADS) $(ORFS_TOOL)
FILL_TRIAL_ENGINE = $(PYTHON) eco/fill/fill.py --outline $(FILL_TRIAL_OUTLINE) --rules $(FILL_TRIAL_RULES)

# the base keeps its own copy of the net classes, which its trial then uses too
FILL_TRIAL_BASE_CLASSES := $(FILL_TRIAL_BASE)/fill/classes.txt

# metal fill rectangles into a database: input database, rectangles, output database, log
define fill_trial_insert
	$(FILL_TRIAL_ORFS) WORK_HOME=$(dir $(3))orfs_insert run RUN_SCRIPT=eco/fill/insert_fill.tcl FILL_INPUT=$(abspath $(1)) \
	  FILL_RECTS=$(abspath $(2)) FILL_OUTPUT=$(abspath $(3)) 2>&1 | tee $(4)
	$(PYTHON) scripts/check_flow.py --logs $(4)
	test -s $(3)
endef

# the flow's finish stage on a routed database: database, work folder; leaves 6_final.* in the folder's results
define fill_trial_finish
	rm -rf $(2) && mkdir -p $(2)/results/ihp-sg13g2/$(TOP)/base
	cp $(1) $(2)/results/ihp-sg13g2/$(TOP)/base/5_route.odb
	cp constraints/flow.sdc $(2)/results/ihp-sg13g2/$(TOP)/base/5_route.sdc
	$(FILL_TRIAL_ORFS) WORK_HOME=$(2) -o $(2)/results/ihp-sg13g2/$(TOP)/base/5_route.odb \
	  -o $(2)/results/ihp-sg13g2/$(TOP)/base/5_route.sdc finish
	$(PYTHON) scripts/check_flow.py --logs $(2)/logs/ihp-sg13g2/$(TOP)/base/6_*.log
endef

# fill shapes by layer in a rectangle list
define fill_trial_count
	awk '{ count[$$1]++ } END { for (layer in count) print layer, count[layer] }' $(1) | sort
endef

.PHONY: fill-trial-base do-fill-trial-base fill-trial-eco fill-trial-refill fill-trial-final fill-trial-unruled \
  front-end-bad fill-trial signoff-fill-trial

# the trial base: metal fill into the database and through the finish stage, then Activ and GatPoly fill into its GDS
fill-trial-base: spare-cells-trial-base fill-classes
	$(STAMP) $(FILL_TRIAL_BASE)/base.stamp --inputs $(FILL_TRIAL_START).odb $(FILL_TRIAL_START).gds $(FILL_TRIAL_CLASSES) \
	  $(FILL_TRIAL_RULES) $(FILL_TRIAL_OUTLINE) eco/fill/fill.py eco/fill/insert_fill.tcl constraints/flow.sdc \
	  --outputs $(FILL_TRIAL_BASE)/$(TOP).odb $(FILL_TRIAL_BASE)/$(TOP).def $(FILL_TRIAL_BASE)/$(TOP).v \
	  $(FILL_TRIAL_BASE)/$(TOP).gds -- $(MAKE) do-fill-trial-base

do-fill-trial-base:
	rm -rf $(FILL_TRIAL_BASE) && mkdir -p $(FILL_TRIAL_BASE)/fill
	cp $(FILL_TRIAL_CLASSES) $(FILL_TRIAL_BASE_CLASSES)
	$(FILL_TRIAL_ENGINE) --classes $(FILL_TRIAL_BASE_CLASSES) --gds $(FILL_TRIAL_START).gds \
	  --metal-out $(FILL_TRIAL_BASE)/fill/metal.txt --report $(FILL_TRIAL_BASE)/fill/metal.json | tee $(FILL_TRIAL_BASE)/fill/metal.log
	$(call fill_trial_insert,$(FILL_TRIAL_START).odb,$(FILL_TRIAL_BASE)/fill/metal.txt,$(FILL_TRIAL_BASE)/fill/$(TOP).odb,$(FILL_TRIAL_BASE)/fill/insert.log)
	$(call fill_trial_finish,$(FILL_TRIAL_BASE)/fill/$(TOP).odb,$(FILL_TRIAL_BASE)/orfs)
	for kind in odb def v; do cp $(FILL_TRIAL_BASE)/orfs/results/ihp-sg13g2/$(TOP)/base/6_final.$$kind $(FILL_TRIAL_BASE)/$(TOP).$$kind; done
	$(FILL_TRIAL_ENGINE) --gds $(FILL_TRIAL_BASE)/orfs/results/ihp-sg13g2/$(TOP)/base/6_final.gds \
	  --front-end-out $(FILL_TRIAL_BASE)/$(TOP).gds --report $(FILL_TRIAL_BASE)/fill/front_end.json \
	  | tee $(FILL_TRIAL_BASE)/fill/front_end.log
	$(call fill_trial_count,$(FILL_TRIAL_BASE)/fill/metal.txt)

# the spare trial's change on the filled base; the route-only script clears the fill along the new routes
fill-trial-eco: fill-trial-base earlier-strips-edit
	rm -rf $(FILL_TRIAL)/eco $(FILL_TRIAL)/orfs $(FILL_TRIAL)/reports && mkdir -p $(FILL_TRIAL)/eco $(FILL_TRIAL)/reports
	for file in $(FILL_TRIAL_BASE)/$(TOP).odb $(FILL_TRIAL_BASE_CLASSES) $(FILL_TRIAL_POINTS) $(FILL_TRIAL_TERMS); do \
	  test -s $$file || { echo "fill-trial-eco: $$file is missing"; exit 1; }; \
	done
	$(FILL_TRIAL_ORFS) WORK_HOME=$(FILL_TRIAL)/orfs run RUN_SCRIPT=eco/spare_cells/metal_only.tcl \
	  METAL_INPUT=$(abspath $(FILL_TRIAL_BASE))/$(TOP).odb METAL_EDIT=$(abspath eco/spare_cells/trial_edit.tcl) \
	  METAL_OUTPUT=$(abspath $(FILL_TRIAL))/eco/$(TOP).odb METAL_DIR=$(abspath $(FILL_TRIAL))/eco \
	  METAL_REPORT=$(abspath $(FILL_TRIAL))/reports/metal_only.txt METAL_FILL_RULES=$(abspath $(FILL_TRIAL_RULES)) \
	  METAL_FILL_CLASSES=$(abspath $(FILL_TRIAL_BASE_CLASSES)) TRIAL_TERMS=$(abspath $(FILL_TRIAL_TERMS)) \
	  TRIAL_POINTS=$(abspath $(FILL_TRIAL_POINTS)) 2>&1 | tee $(FILL_TRIAL)/eco/eco.log
	$(PYTHON) scripts/check_flow.py --logs $(FILL_TRIAL)/eco/eco.log --route-log $(FILL_TRIAL)/eco/eco.log $(TRIAL_EXPECTED)
	test -s $(FILL_TRIAL)/eco/$(TOP).odb && test -s $(FILL_TRIAL)/eco/cleared.txt
	grep "^fill: " $(FILL_TRIAL)/reports/metal_only.txt

# refill of the cleared boxes on the metal layers, by the fill engine on a GDS streamed from the routed database,
# which keeps each layer's fill spacing to the fill that stays around the boxes
FILL_TRIAL_REFILL_INSET := 0

fill-trial-refill: fill-trial-eco
	rm -rf $(FILL_TRIAL)/refill && mkdir -p $(FILL_TRIAL)/refill
	awk -v inset=$(FILL_TRIAL_REFILL_INSET) 'NF != 4 { exit 1 } $$3 - $$1 > 2 * inset && $$4 - $$2 > 2 * inset \
	  { print $$1 + inset, $$2 + inset, $$3 - inset, $$4 - inset }' $(FILL_TRIAL)/eco/cleared.txt > $(FILL_TRIAL)/refill/area.txt
	$(call fill_trial_finish,$(FILL_TRIAL)/eco/$(TOP).odb,$(FILL_TRIAL)/stream)
	$(FILL_TRIAL_ENGINE) --classes $(FILL_TRIAL_BASE_CLASSES) --gds $(FILL_TRIAL)/stream/results/ihp-sg13g2/$(TOP)/base/6_final.gds \
	  --area $(FILL_TRIAL)/refill/area.txt --metal-out $(FILL_TRIAL)/refill/metal.txt \
	  --report $(FILL_TRIAL)/refill/metal.json | tee $(FILL_TRIAL)/refill/metal.log
	$(call fill_trial_insert,$(FILL_TRIAL)/eco/$(TOP).odb,$(FILL_TRIAL)/refill/metal.txt,$(FILL_TRIAL)/refill/$(TOP).odb,$(FILL_TRIAL)/refill/insert.log)
	$(call fill_trial_count,$(FILL_TRIAL)/refill/metal.txt) | tee $(FILL_TRIAL)/reports/refill.txt

# final database, DEF and netlist by the finish stage; the GDS takes the base's Activ and GatPoly fill, copied, and
# must then equal the base on every layer below the metal
fill-trial-final: fill-trial-refill
	rm -rf $(FILL_TRIAL)/final && mkdir -p $(FILL_TRIAL)/final
	$(call fill_trial_finish,$(FILL_TRIAL)/refill/$(TOP).odb,$(FILL_TRIAL)/orfs_final)
	for kind in odb def v; do cp $(FILL_TRIAL)/orfs_final/results/ihp-sg13g2/$(TOP)/base/6_final.$$kind $(FILL_TRIAL_FINAL).$$kind; done
	$(PYTHON) eco/fill/copy_front_end.py --released $(FILL_TRIAL_BASE)/$(TOP).gds \
	  --changed $(FILL_TRIAL)/orfs_final/results/ihp-sg13g2/$(TOP)/base/6_final.gds --rules $(FILL_TRIAL_RULES) \
	  --out $(FILL_TRIAL_FINAL).gds
	$(PYTHON) eco/fill/compare_front_end.py --released $(FILL_TRIAL_BASE)/$(TOP).gds --changed $(FILL_TRIAL_FINAL).gds \
	  --layer-table $(FILL_TRIAL_LAYERS) | tee $(FILL_TRIAL)/reports/front_end.txt

# a filled database must stop the route-only script when no fill rules are given, since it cannot clear the fill
FILL_TRIAL_UNRULED := $(FILL_TRIAL)/unruled

fill-trial-unruled: fill-trial-base earlier-strips-edit
	rm -rf $(FILL_TRIAL_UNRULED) && mkdir -p $(FILL_TRIAL_UNRULED)
	if $(FILL_TRIAL_ORFS) WORK_HOME=$(FILL_TRIAL_UNRULED)/orfs run RUN_SCRIPT=eco/spare_cells/metal_only.tcl \
	  METAL_INPUT=$(abspath $(FILL_TRIAL_BASE))/$(TOP).odb METAL_EDIT=$(abspath eco/spare_cells/trial_edit.tcl) \
	  METAL_OUTPUT=$(abspath $(FILL_TRIAL_UNRULED))/$(TOP).odb METAL_DIR=$(abspath $(FILL_TRIAL_UNRULED)) \
	  METAL_REPORT=$(abspath $(FILL_TRIAL_UNRULED))/metal_only.txt TRIAL_TERMS=$(abspath $(FILL_TRIAL_TERMS)) \
	  TRIAL_POINTS=$(abspath $(FILL_TRIAL_POINTS)) > $(FILL_TRIAL_UNRULED)/run.log 2>&1; then \
	  echo "FAIL  the route-only script rerouted a filled layout without fill rules"; exit 1; fi
	grep "^stop: the database holds [0-9]* fill shapes, but no METAL_FILL_RULES is given" $(FILL_TRIAL_UNRULED)/metal_only.txt
	echo "PASS  the route-only script refuses a filled layout without fill rules"

# one Activ fill shape moved in a released GDS must fail the front-end compare, at that shape's place
FRONT_END_RELEASED ?= $(BUILD)/eco/fill/final/$(TOP).gds
FRONT_END_BAD := $(FILL_TRIAL)/front_end_bad

front-end-bad:
	rm -rf $(FRONT_END_BAD) && mkdir -p $(FRONT_END_BAD)
	$(PYTHON) tests/cases/front_end_moved_fill.py --gds $(FRONT_END_RELEASED) --out $(FRONT_END_BAD)/moved.gds \
	  --place $(FRONT_END_BAD)/place.txt
	if $(PYTHON) eco/fill/compare_front_end.py --released $(FRONT_END_RELEASED) --changed $(FRONT_END_BAD)/moved.gds \
	  --layer-table $(FILL_TRIAL_LAYERS) > $(FRONT_END_BAD)/compare.log 2>&1; then \
	  cat $(FRONT_END_BAD)/compare.log; echo "FAIL  the front-end compare took a moved Activ fill shape"; exit 1; fi
	tail -4 $(FRONT_END_BAD)/compare.log
	grep -F "$$(cat $(FRONT_END_BAD)/place.txt)" $(FRONT_END_BAD)/compare.log
	echo "PASS  the front-end compare fails on a moved Activ fill shape, at its place"

fill-trial: fill-trial-final fill-trial-unruled
	$(PYTHON) eco/spare_cells/changed_layers.py --before $(FILL_TRIAL_BASE)/$(TOP).def --after $(FILL_TRIAL_FINAL).def \
	  > $(FILL_TRIAL)/reports/changed_layers.txt
	tail -1 $(FILL_TRIAL)/reports/changed_layers.txt

signoff-fill-trial: fill-trial
	signoff run signoff/$(TOP)_fill_trial.toml -j $(THREADS) $(SIGNOFF_FLAGS)
