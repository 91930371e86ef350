# trial of a metal-only change, outside the releases: release 1.2's load-rise mask made from one spare cluster on
# the spare layout of release 1.1, routed by eco/spare_cells/metal_only.tcl

TRIAL := $(BUILD)/eco/spare_cells/trial
TRIAL_BASE := $(BUILD)/eco/spare_cells/trial_base/$(TOP)
TRIAL_POINTS := $(BUILD)/eco/spare_cells/trial_base/points/points.tcl
TRIAL_EDIT := eco/spare_cells/trial_edit.tcl
TRIAL_TERMS := $(BUILD)/eco/earlier_strips/edit/terms.tcl
TRIAL_FINAL := $(TRIAL)/final/$(TOP)
TRIAL_THREADS := 4
TRIAL_ORFS_HOME := $(TRIAL)/orfs
TRIAL_ORFS_RESULTS := $(TRIAL_ORFS_HOME)/results/ihp-sg13g2/$(TOP)/base
TRIAL_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(TRIAL_ORFS_HOME) \
  FLOW_BUILD=$(FLOW_BUILD) KIT_BUILD=$(KIT_BUILD) NUM_CORES=$(TRIAL_THREADS) $(ORFS_TOOL)

# rewired pins join extracted nets, which keep estimates for them until the next extraction
TRIAL_EXPECTED := --expected STA-3192

.PHONY: spare-trial-eco spare-trial-final spare-trial-check-scan spare-trial metal-only-bad-edit

spare-trial-eco: spare-cells-trial-base earlier-strips-edit
	rm -rf $(TRIAL)/eco $(TRIAL)/reports && mkdir -p $(TRIAL)/eco $(TRIAL)/reports
	for file in $(TRIAL_BASE).odb $(TRIAL_POINTS) $(TRIAL_TERMS); do \
	  test -s $$file || { echo "spare-trial-eco: $$file is missing"; exit 1; }; \
	done
	$(TRIAL_ORFS) run RUN_SCRIPT=eco/spare_cells/metal_only.tcl METAL_INPUT=$(abspath $(TRIAL_BASE)).odb \
	  METAL_EDIT=$(abspath $(TRIAL_EDIT)) METAL_OUTPUT=$(abspath $(TRIAL))/eco/$(TOP).odb METAL_DIR=$(abspath $(TRIAL))/eco \
	  METAL_REPORT=$(abspath $(TRIAL))/reports/metal_only.txt TRIAL_TERMS=$(abspath $(TRIAL_TERMS)) \
	  TRIAL_POINTS=$(abspath $(TRIAL_POINTS)) 2>&1 | tee $(TRIAL)/eco/eco.log
	$(PYTHON) scripts/check_flow.py --logs $(TRIAL)/eco/eco.log --route-log $(TRIAL)/eco/eco.log $(TRIAL_EXPECTED)
	test -s $(TRIAL)/eco/$(TOP).odb
	cat $(TRIAL)/reports/metal_only.txt

# final database, DEF, netlist and GDS by the flow's finish stage
spare-trial-final: spare-trial-eco
	rm -rf $(TRIAL)/final $(TRIAL_ORFS_RESULTS)/6_* && mkdir -p $(TRIAL)/final $(TRIAL_ORFS_RESULTS)
	cp $(TRIAL)/eco/$(TOP).odb $(TRIAL_ORFS_RESULTS)/5_route.odb
	cp constraints/flow.sdc $(TRIAL_ORFS_RESULTS)/5_route.sdc
	$(TRIAL_ORFS) -o $(TRIAL_ORFS_RESULTS)/5_route.odb -o $(TRIAL_ORFS_RESULTS)/5_route.sdc finish
	for kind in odb def v gds; do cp $(TRIAL_ORFS_RESULTS)/6_final.$$kind $(TRIAL_FINAL).$$kind; done
	$(PYTHON) scripts/check_flow.py --logs $(TRIAL_ORFS_HOME)/logs/ihp-sg13g2/$(TOP)/base/6_*.log

# scan shift through every chain of the trial's netlist, the clone of load_previous among them
spare-trial-check-scan: spare-trial-final
	$(MAKE) do-check-scan SCAN_NETLIST=$(TRIAL_FINAL).v CHECKS=$(TRIAL)/checks

# a change that adds a cell must stop the route-only script
METAL_BAD := $(TRIAL)/bad_edit

metal-only-bad-edit: spare-cells-trial-base
	rm -rf $(METAL_BAD) && mkdir -p $(METAL_BAD)
	if $(TRIAL_ORFS) WORK_HOME=$(METAL_BAD)/orfs run RUN_SCRIPT=eco/spare_cells/metal_only.tcl \
	  METAL_INPUT=$(abspath $(TRIAL_BASE)).odb METAL_EDIT=$(CURDIR)/tests/cases/metal_only_new_cell.tcl \
	  METAL_OUTPUT=$(abspath $(METAL_BAD))/$(TOP).odb METAL_DIR=$(abspath $(METAL_BAD)) \
	  METAL_REPORT=$(abspath $(METAL_BAD))/metal_only.txt > $(METAL_BAD)/run.log 2>&1; then \
	  echo "FAIL  the route-only script took a change that adds a cell"; exit 1; fi
	grep "^stop: 1 instances added" $(METAL_BAD)/metal_only.txt
	echo "PASS  the route-only script refuses a change that adds a cell"

spare-trial: spare-trial-check-scan metal-only-bad-edit
	$(PYTHON) eco/spare_cells/changed_layers.py --before $(TRIAL_BASE).def --after $(TRIAL_FINAL).def \
	  > $(TRIAL)/reports/changed_layers.txt
	tail -1 $(TRIAL)/reports/changed_layers.txt
	signoff run signoff/$(TOP)_spare_trial.toml -j $(THREADS) $(SIGNOFF_FLAGS)
