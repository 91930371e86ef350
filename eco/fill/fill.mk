# release 1.4: fill of the layers that the block owns, an ECO on the release 1.3 routed database that changes no
# cell, wire or function

FILL := $(BUILD)/eco/fill
FILL_FINAL := $(FILL)/final/$(TOP)
FILL_START := $(SPARE_FINAL)
FILL_ENGINE := eco/fill/fill.py eco/fill/rules.json
FILL_ORFS_HOME := $(FILL)/orfs
FILL_ORFS_RESULTS := $(FILL_ORFS_HOME)/results/ihp-sg13g2/$(TOP)/base
FILL_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FILL_ORFS_HOME) \
  FLOW_BUILD=$(FLOW_BUILD) KIT_BUILD=$(KIT_BUILD) NUM_CORES=$(THREADS) $(ORFS_TOOL)
FILL_OUTLINE := $(FLOW_BUILD)/outline.json

.PHONY: fill-metal do-fill-metal fill-eco do-fill-eco fill-final do-fill-final fill fill-check fill-check-bad \
  fill-density fill-picture

# metal fill rectangles, from release 1.3's GDS, the project's rules and the net classes
fill-metal: spare-cells-final fill-classes
	$(STAMP) $(FILL)/metal.stamp --inputs $(FILL_START).gds $(FILL_CLASSES) $(FILL_ENGINE) $(FILL_OUTLINE) \
	  --outputs $(FILL)/metal/fills.txt $(FILL)/metal/report.json -- $(MAKE) do-fill-metal

do-fill-metal:
	sha256sum --check eco/fill/start.sha256
	rm -rf $(FILL)/metal && mkdir -p $(FILL)/metal
	timeout 1800 $(PYTHON) eco/fill/fill.py --gds $(FILL_START).gds --outline $(FILL_OUTLINE) --rules eco/fill/rules.json \
	  --classes $(FILL_CLASSES) --metal-out $(FILL)/metal/fills.txt --report $(FILL)/metal/report.json \
	  | tee $(FILL)/metal/fill.log

# the fill shapes into release 1.3's routed database, as floating fill
fill-eco: fill-metal
	$(STAMP) $(FILL)/eco.stamp --inputs $(FILL_START).odb $(FILL)/metal/fills.txt eco/fill/insert_fill.tcl \
	  --outputs $(FILL)/eco/$(TOP).odb -- $(MAKE) do-fill-eco

do-fill-eco:
	rm -rf $(FILL)/eco && mkdir -p $(FILL)/eco
	$(FILL_ORFS) run RUN_SCRIPT=eco/fill/insert_fill.tcl FILL_INPUT=$(abspath $(FILL_START)).odb \
	  FILL_RECTS=$(abspath $(FILL))/metal/fills.txt FILL_OUTPUT=$(abspath $(FILL))/eco/$(TOP).odb 2>&1 | tee $(FILL)/eco/eco.log
	$(PYTHON) scripts/check_flow.py --logs $(FILL)/eco/eco.log
	test -s $(FILL)/eco/$(TOP).odb

# final database, DEF, netlist and GDS by the flow's finish stage, then Activ and GatPoly fill into the GDS alone
fill-final: fill-eco
	$(STAMP) $(FILL)/final.stamp --inputs $(FILL)/eco/$(TOP).odb $(FILL_ENGINE) $(FILL_OUTLINE) \
	  --outputs $(FILL_FINAL).odb $(FILL_FINAL).def $(FILL_FINAL).v $(FILL_FINAL).gds -- $(MAKE) do-fill-final

do-fill-final:
	rm -rf $(FILL)/final $(FILL_ORFS_RESULTS)/6_* && mkdir -p $(FILL)/final $(FILL_ORFS_RESULTS)
	cp $(FILL)/eco/$(TOP).odb $(FILL_ORFS_RESULTS)/5_route.odb
	cp constraints/flow.sdc $(FILL_ORFS_RESULTS)/5_route.sdc
	$(FILL_ORFS) -o $(FILL_ORFS_RESULTS)/5_route.odb -o $(FILL_ORFS_RESULTS)/5_route.sdc finish
	$(PYTHON) scripts/check_flow.py --logs $(FILL_ORFS_HOME)/logs/ihp-sg13g2/$(TOP)/base/6_*.log
	for kind in odb def v; do cp $(FILL_ORFS_RESULTS)/6_final.$$kind $(FILL_FINAL).$$kind; done
	timeout 1800 $(PYTHON) eco/fill/fill.py --gds $(FILL_ORFS_RESULTS)/6_final.gds --outline $(FILL_OUTLINE) \
	  --rules eco/fill/rules.json --report $(FILL)/final/front_end.json --front-end-out $(FILL_FINAL).gds \
	  | tee $(FILL)/final/front_end.log

fill: fill-final

# the fill's distances to the outline and the keep-out, and nothing on TopMetal2, in the final GDS
fill-check: fill-final
	$(PYTHON) eco/fill/check_fill.py --gds $(FILL_FINAL).gds --outline $(FILL_OUTLINE) --rules eco/fill/rules.json

# a Metal3 fill shape 0.2 um inside the west edge must fail the check
FILL_BAD := $(FILL)/bad_edge

fill-check-bad: fill-final
	rm -rf $(FILL_BAD) && mkdir -p $(FILL_BAD)
	$(PYTHON) tests/cases/fill_near_edge.py --gds $(FILL_FINAL).gds --out $(FILL_BAD)/$(TOP).gds
	if $(PYTHON) eco/fill/check_fill.py --gds $(FILL_BAD)/$(TOP).gds --outline $(FILL_OUTLINE) \
	  --rules eco/fill/rules.json > $(FILL_BAD)/check.log 2>&1; then \
	  echo "FAIL  the fill check passed a fill shape 0.2 um from the outline"; exit 1; fi
	grep "^FAIL  Metal3 fill closer to the outline than 0.42 um: 1 places, first at (0.200, " $(FILL_BAD)/check.log
	echo "PASS  the fill check fails a fill shape 0.2 um from the outline"

# densities per layer, global and in 800 um windows, before and after the fill
fill-density: fill-final
	rm -rf $(FILL)/density && mkdir -p $(FILL)/density
	$(PYTHON) eco/fill/density.py --gds $(FILL_START).gds --json $(FILL)/density/before.json | tee $(FILL)/density/before.txt
	$(PYTHON) eco/fill/density.py --gds $(FILL_FINAL).gds --json $(FILL)/density/after.json | tee $(FILL)/density/after.txt

# picture of release 1.4's final layout, drawn by KLayout from the GDS with the kit's layer colours, since the
# picture from the DEF leaves out the fill
fill-picture: fill-final
	$(PYTHON) flow/picture_gds.py $(FILL_FINAL).gds $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
	  $(FILL)/final/layout.png > $(FILL)/final/picture.log 2>&1
	test -s $(FILL)/final/layout.png

# sign-off of release 1.4, with the project's own checks: scan shift through every chain, floorplan targets,
# nothing on TopMetal2, the fill's distances, the clock tree and the path report on the sign-off run's parasitics,
# the fill-aware timing, and electromigration of the grid and the signal nets. The density configuration runs the
# decks alone, since it equals the release's own configuration in all else.
FILL_CHECKS := $(FILL)/checks
FILL_SIGNOFF_CONFIG := signoff/$(TOP)_fill.toml
FILL_DENSITY_CONFIG := signoff/$(TOP)_fill_density.toml

.PHONY: signoff-fill signoff-fill-density

signoff-fill: fill-final
	$(MAKE) do-check-scan SCAN_NETLIST=$(FILL_FINAL).v CHECKS=$(FILL_CHECKS)
	$(CHECK_FLOORPLAN) --def $(FILL_FINAL).def --outline $(FLOW_BUILD)/outline.json --stitched --final
	$(PYTHON) scripts/check_tm2.py --gds $(FILL_FINAL).gds --none
	$(MAKE) fill-check fill-check-bad
	status=0; \
	$(call SIGNOFF_WHOLE,$(FILL_SIGNOFF_CONFIG)) || status=$$?; \
	$(MAKE) signoff-fill-density || status=1; \
	$(MAKE) check-clock-tree CLOCK_DB=$(FILL_FINAL).odb CLOCK_SPEF_DIR=$(BUILD)/signoff/$(TOP)_fill/parasitics \
	  CHECKS=$(FILL_CHECKS) || status=1; \
	$(MAKE) paths PATHS_DB=$(FILL_FINAL).odb PATHS_SPEF_DIR=$(BUILD)/signoff/$(TOP)_fill/parasitics \
	  PATHS_DIR=$(FILL_CHECKS)/paths || status=1; \
	$(MAKE) fill-timing fill-timing-bad || status=1; \
	$(MAKE) em || status=1; \
	exit $$status

signoff-fill-density: fill-final
	signoff run $(FILL_DENSITY_CONFIG) --only drc --out $(BUILD)/signoff/$(TOP)_fill_density -j $(THREADS)

# release 1.4's configurations and the filled trial's, read by sign-off, as in CI
.PHONY: fill-config

fill-config:
	signoff validate $(FILL_SIGNOFF_CONFIG)
	signoff validate $(FILL_DENSITY_CONFIG)
	signoff validate signoff/$(TOP)_fill_trial.toml
