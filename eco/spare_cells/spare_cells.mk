# release 1.3: spare-cell clusters, an ECO on the release 1.2 routed database that changes no function

SPARE := $(BUILD)/eco/spare_cells
SPARE_LEFS = $(foreach macro,$(FLOW_MACROS),--lef $(MEMORY_LEF_$(macro)))
# the macros keep the flow's placement halo of 4 um
SPARE_GRID = $(PYTHON) eco/spare_cells/grid.py $(SPARE_LEFS) --halo 4 --bank RM_IHPSG13_1P_512x32_c2_bm_bist
SPARE_HOOKS := eco/spare_cells/spares.tcl eco/spare_cells/grid.py flow/decap.tcl scripts/scale_spef.py
SPARE_HOLD_MARGIN := 0.12
SPARE_EXPECTED := --expected STA-3192 DPL-9537
SPARE_FINAL := $(SPARE)/final/$(TOP)

# one run of the spare script: start database, its DEF, output folder, label
define spare_eco
	rm -rf $(3)/eco $(3)/points && mkdir -p $(3)/eco $(3)/points
	$(SPARE_GRID) --def $(2) --json $(3)/points/points.json --tcl $(3)/points/points.tcl | tee $(3)/points/grid.txt
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(3)/orfs FLOW_BUILD=$(FLOW_BUILD) \
	  KIT_BUILD=$(KIT_BUILD) NUM_CORES=$(THREADS) $(ORFS_TOOL) run RUN_SCRIPT=eco/spare_cells/spares.tcl \
	  SPARE_INPUT=$(CURDIR)/$(1) SPARE_POINTS=$(abspath $(3))/points/points.tcl SPARE_RELEASE="$(4)" \
	  SPARE_OUTPUT=$(abspath $(3))/eco/$(TOP).odb SPARE_DIR=$(abspath $(3))/eco SPARE_REPORT=$(abspath $(3))/eco/report.txt \
	  SPARE_HOLD_MARGIN=$(SPARE_HOLD_MARGIN) 2>&1 | tee $(3)/eco/eco.log
	$(PYTHON) scripts/check_flow.py --logs $(3)/eco/eco.log --route-log $(3)/eco/eco.log $(SPARE_EXPECTED)
	cat $(3)/eco/report.txt
endef

# final database, DEF, netlist and GDS from the ECO's database
define spare_finish
	rm -rf $(1)/final $(1)/orfs/results/ihp-sg13g2/$(TOP)/base/6_* && mkdir -p $(1)/final $(1)/orfs/results/ihp-sg13g2/$(TOP)/base
	cp $(1)/eco/$(TOP).odb $(1)/orfs/results/ihp-sg13g2/$(TOP)/base/5_route.odb
	cp constraints/flow.sdc $(1)/orfs/results/ihp-sg13g2/$(TOP)/base/5_route.sdc
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(1)/orfs FLOW_BUILD=$(FLOW_BUILD) \
	  KIT_BUILD=$(KIT_BUILD) NUM_CORES=$(THREADS) $(ORFS_TOOL) -o $(1)/orfs/results/ihp-sg13g2/$(TOP)/base/5_route.odb \
	  -o $(1)/orfs/results/ihp-sg13g2/$(TOP)/base/5_route.sdc finish
	for kind in odb def v gds; do cp $(1)/orfs/results/ihp-sg13g2/$(TOP)/base/6_final.$$kind $(1)/final/$(TOP).$$kind; done
	$(PYTHON) scripts/check_flow.py --logs $(1)/orfs/logs/ihp-sg13g2/$(TOP)/base/6_*.log
endef

.PHONY: spare-cells-eco do-spare-cells-eco spare-cells-final do-spare-cells-final spare-cells spare-cells-config

# release 1.3's configuration and the trial's, read by sign-off, and the lock and design of release 1.3, as in CI
spare-cells-config: earlier-strips-source
	signoff validate signoff/$(TOP)_spare_cells.toml
	signoff validate signoff/$(TOP)_spare_trial.toml
	signoff run signoff/$(TOP)_spare_cells.toml --only lock,design --out $(BUILD)/signoff-ci-spare-cells -j $(THREADS)

spare-cells-eco: earlier-strips-final
	$(STAMP) $(SPARE)/eco.stamp --inputs $(EARLIER_FINAL).odb $(EARLIER_FINAL).def eco/spare_cells/start.sha256 \
	  $(CONSTRAINTS) $(SPARE_HOOKS) --outputs $(SPARE)/eco/$(TOP).odb $(SPARE)/eco/report.txt -- $(MAKE) do-spare-cells-eco

# the spares go onto the signed-off release 1.2 layout alone, whose DEF make rebuilds exactly
do-spare-cells-eco:
	sha256sum --check eco/spare_cells/start.sha256
	$(call spare_eco,$(EARLIER_FINAL).odb,$(EARLIER_FINAL).def,$(SPARE),release 1.2)

spare-cells-final: spare-cells-eco
	$(STAMP) $(SPARE)/final.stamp --inputs $(SPARE)/eco/$(TOP).odb \
	  --outputs $(SPARE_FINAL).odb $(SPARE_FINAL).def $(SPARE_FINAL).v $(SPARE_FINAL).gds -- $(MAKE) do-spare-cells-final

do-spare-cells-final:
	$(call spare_finish,$(SPARE))

spare-cells: spare-cells-final

# the same script on release 1.1's routed database, as the start of the metal-only trial outside the release, on
# six threads beside other runs
SPARE_TRIAL_BASE := $(SPARE)/trial_base
SPARE_TRIAL_THREADS := 6

.PHONY: spare-cells-trial-base do-spare-cells-trial-base

spare-cells-trial-base: dark-columns-final
	$(STAMP) $(SPARE_TRIAL_BASE)/base.stamp --inputs $(DARK_FINAL).odb $(DARK_FINAL).def eco/earlier_strips/start.sha256 \
	  $(CONSTRAINTS) $(SPARE_HOOKS) --outputs $(SPARE_TRIAL_BASE)/$(TOP).odb $(SPARE_TRIAL_BASE)/$(TOP).def \
	  $(SPARE_TRIAL_BASE)/$(TOP).v -- $(MAKE) do-spare-cells-trial-base THREADS=$(SPARE_TRIAL_THREADS)

do-spare-cells-trial-base:
	sha256sum --check eco/earlier_strips/start.sha256
	$(call spare_eco,$(DARK_FINAL).odb,$(DARK_FINAL).def,$(SPARE_TRIAL_BASE),release 1.1)
	$(call spare_finish,$(SPARE_TRIAL_BASE))
	for kind in odb def v gds; do cp $(SPARE_TRIAL_BASE)/final/$(TOP).$$kind $(SPARE_TRIAL_BASE)/$(TOP).$$kind; done

# sign-off of release 1.3, with the project's own checks: scan shift through every chain, floorplan and scan
# targets, nothing on TopMetal2, the spare clusters, and the clock tree and the path report on the sign-off run's
# parasitics
SPARE_SIGNOFF_CONFIG := signoff/$(TOP)_spare_cells.toml

.PHONY: signoff-spare-cells

signoff-spare-cells: spare-cells-final
	$(MAKE) do-check-scan SCAN_NETLIST=$(SPARE_FINAL).v CHECKS=$(SPARE_CHECKS)
	$(CHECK_FLOORPLAN) --def $(SPARE_FINAL).def --outline $(FLOW_BUILD)/outline.json --stitched --final
	$(PYTHON) scripts/check_tm2.py --gds $(SPARE_FINAL).gds --none
	$(MAKE) spare-cells-check
	status=0; \
	$(call SIGNOFF_WHOLE,$(SPARE_SIGNOFF_CONFIG)) || status=$$?; \
	$(MAKE) check-clock-tree CLOCK_DB=$(SPARE_FINAL).odb CLOCK_SPEF_DIR=$(BUILD)/signoff/$(TOP)_spare_cells/parasitics \
	  CHECKS=$(SPARE_CHECKS) || status=1; \
	$(MAKE) paths PATHS_DB=$(SPARE_FINAL).odb PATHS_SPEF_DIR=$(BUILD)/signoff/$(TOP)_spare_cells/parasitics \
	  PATHS_DIR=$(SPARE_CHECKS)/paths || status=1; \
	exit $$status

# picture of release 1.3's final layout, drawn by OpenROAD from the DEF
.PHONY: spare-cells-picture

spare-cells-picture: spare-cells-final
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  MACRO_LEFS="$(foreach macro,$(FLOW_MACROS),$(MEMORY_LEF_$(macro)))" PICTURE_DEF=$(SPARE_FINAL).def \
	  PICTURE_RESOLUTION=4.0 PICTURE=$(SPARE)/final/layout.png \
	  openroad -exit -no_init flow/picture.tcl > $(SPARE)/final/picture.log 2>&1
	test -s $(SPARE)/final/layout.png
