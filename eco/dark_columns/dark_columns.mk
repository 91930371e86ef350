# release 1.1: the dark-column count, an ECO on the release 1.0 routed database

DARK := $(BUILD)/eco/dark_columns
DARK_PATCHES := $(sort $(wildcard eco/dark_columns/*.patch))
DARK_SOURCE_INPUTS = $(shell git ls-files rtl tb model 2>/dev/null || find rtl tb model -type f) design.json
DARK_SOURCE := $(DARK)/source
DARK_SYNTH := $(DARK)/synth/$(TOP).v

.PHONY: dark-columns-source dark-columns-synth dark-columns-bench

# the patched copy of the RTL, bench and model
dark-columns-source:
	$(STAMP) $(DARK)/source.stamp --inputs $(DARK_SOURCE_INPUTS) $(DARK_PATCHES) eco/dark_columns/source.py \
	  --outputs $(DARK_SOURCE)/design.json $(DARK_SOURCE)/files.f \
	  -- $(PYTHON) eco/dark_columns/source.py --patches $(DARK_PATCHES) --out $(DARK_SOURCE)

# lock, design and bench of release 1.1, as in CI
dark-columns-bench: dark-columns-source
	signoff run signoff/$(TOP)_dark_columns.toml --only lock,design,bench --out $(BUILD)/signoff-ci-dark-columns -j $(THREADS)

# the patched RTL, resynthesised with the release 1.0 script and settings
dark-columns-synth: dark-columns-source setup
	$(STAMP) $(DARK)/synth.stamp --inputs $(DARK_SOURCE)/files.f $(shell cat $(DARK_SOURCE)/files.f 2>/dev/null) $(CONSTRAINTS) tools/synth.tcl \
	  --outputs $(DARK_SYNTH) \
	  -- $(MAKE) do-synth FLOW_BUILD=$(DARK) RTL_FILES="$(shell cat $(DARK_SOURCE)/files.f 2>/dev/null)"

# the ECO on the release 1.0 routed database
DARK_ORFS_HOME := $(DARK)/orfs
DARK_ORFS_RESULTS := $(DARK_ORFS_HOME)/results/ihp-sg13g2/$(TOP)/base
DARK_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(DARK_ORFS_HOME) \
  FLOW_BUILD=$(FLOW_BUILD) KIT_BUILD=$(KIT_BUILD) NUM_CORES=$(THREADS) $(ORFS_TOOL)
DARK_HOOKS := eco/dark_columns/eco.tcl eco/dark_columns/cones.py flow/decap.tcl scripts/scale_spef.py
DARK_HOLD_MARGIN := 0.12

# new taps join extracted nets, which keep estimates for the new pins until the next extraction, and a new cell can
# find its nearest gap some rows away
DARK_EXPECTED := --expected STA-3192 DPL-9537
DARK_FINAL := $(DARK)/final/$(TOP)

.PHONY: dark-columns-eco do-dark-columns-eco dark-columns-final do-dark-columns-final dark-columns

dark-columns-eco: dark-columns-synth final
	$(STAMP) $(DARK)/eco.stamp --inputs $(FINAL).odb $(FINAL).def $(FINAL).v $(DARK_SYNTH) eco/dark_columns/start.sha256 $(CONSTRAINTS) $(DARK_HOOKS) \
	  --outputs $(DARK)/eco/$(TOP).odb $(DARK)/reports/eco.txt -- $(MAKE) do-dark-columns-eco

# the ECO applies to the signed-off release 1.0 layout alone, whose DEF make rebuilds exactly
do-dark-columns-eco:
	rm -rf $(DARK)/eco && mkdir -p $(DARK)/eco $(DARK)/reports
	sha256sum --check eco/dark_columns/start.sha256
	$(PYTHON) eco/dark_columns/cones.py --patched $(DARK_SYNTH) --released $(FINAL).v --out $(DARK)/eco/cones.tcl \
	  | tee $(DARK)/reports/cones.txt
	$(DARK_ORFS) run RUN_SCRIPT=eco/dark_columns/eco.tcl DARK_INPUT=$(CURDIR)/$(FINAL).odb \
	  DARK_CONES=$(abspath $(DARK))/eco/cones.tcl DARK_OUTPUT=$(abspath $(DARK))/eco/$(TOP).odb DARK_DIR=$(abspath $(DARK))/eco \
	  DARK_REPORT=$(abspath $(DARK))/reports/eco.txt DARK_HOLD_MARGIN=$(DARK_HOLD_MARGIN) 2>&1 | tee $(DARK)/eco/eco.log
	$(PYTHON) scripts/check_flow.py --logs $(DARK)/eco/eco.log --route-log $(DARK)/eco/eco.log $(DARK_EXPECTED)
	cat $(DARK)/reports/eco.txt

# final database, DEF, netlist and GDS of release 1.1
dark-columns-final: dark-columns-eco
	$(STAMP) $(DARK)/final.stamp --inputs $(DARK)/eco/$(TOP).odb \
	  --outputs $(DARK_FINAL).odb $(DARK_FINAL).def $(DARK_FINAL).v $(DARK_FINAL).gds -- $(MAKE) do-dark-columns-final

do-dark-columns-final:
	rm -rf $(DARK)/final $(DARK_ORFS_RESULTS)/6_* && mkdir -p $(DARK)/final $(DARK_ORFS_RESULTS)
	cp $(DARK)/eco/$(TOP).odb $(DARK_ORFS_RESULTS)/5_route.odb
	cp constraints/flow.sdc $(DARK_ORFS_RESULTS)/5_route.sdc
	$(DARK_ORFS) -o $(DARK_ORFS_RESULTS)/5_route.odb -o $(DARK_ORFS_RESULTS)/5_route.sdc finish
	for kind in odb def v gds; do cp $(DARK_ORFS_RESULTS)/6_final.$$kind $(DARK_FINAL).$$kind; done
	$(PYTHON) scripts/check_flow.py --logs $(DARK_ORFS_HOME)/logs/ihp-sg13g2/$(TOP)/base/6_*.log

dark-columns: dark-columns-final

# sign-off of release 1.1, with the project's own checks: scan shift through every chain, floorplan and scan
# targets, nothing on TopMetal2, the clock tree and the path report on the sign-off run's parasitics, and DARK's saturation
DARK_SIGNOFF_CONFIG := signoff/$(TOP)_dark_columns.toml
DARK_CHECKS := $(DARK)/checks

.PHONY: signoff-dark-columns

signoff-dark-columns: dark-columns-final
	$(MAKE) do-check-scan SCAN_NETLIST=$(DARK_FINAL).v CHECKS=$(DARK_CHECKS)
	$(CHECK_FLOORPLAN) --def $(DARK_FINAL).def --outline $(FLOW_BUILD)/outline.json --stitched --final
	$(PYTHON) scripts/check_tm2.py --gds $(DARK_FINAL).gds --none
	status=0; \
	$(call SIGNOFF_WHOLE,$(DARK_SIGNOFF_CONFIG)) || status=$$?; \
	$(MAKE) check-clock-tree CLOCK_DB=$(DARK_FINAL).odb CLOCK_SPEF_DIR=$(BUILD)/signoff/$(TOP)_dark_columns/parasitics \
	  CHECKS=$(DARK_CHECKS) || status=1; \
	$(MAKE) paths PATHS_DB=$(DARK_FINAL).odb PATHS_SPEF_DIR=$(BUILD)/signoff/$(TOP)_dark_columns/parasitics \
	  PATHS_DIR=$(DARK_CHECKS)/paths || status=1; \
	$(MAKE) dark-columns-saturation || status=1; \
	exit $$status

# DARK saturates after 65,535 dark frames, 5.3 million cycles and about five minutes, which is too long for the
# sign-off runs: the bench's dark_saturation run covers it here, and must fail on a copy where DARK wraps
DARK_SATURATION := $(abspath $(DARK))/saturation
DARK_SATURATION_RUN = BENCH_BUILD=$(DARK_SATURATION)/$(1) BENCH_TIMEOUT=1800 BENCH_THREADS=$(THREADS) \
  scripts/run_bench.sh --run "+test=dark_saturation +seed=13"

.PHONY: dark-columns-saturation

dark-columns-saturation: dark-columns-source
	rm -rf $(DARK_SATURATION) && mkdir -p $(DARK_SATURATION)
	BENCH_SOURCE=$(DARK_SOURCE)/src $(call DARK_SATURATION_RUN,patched)
	cp -r $(DARK_SOURCE)/src $(DARK_SATURATION)/wrap
	patch -p1 --no-backup-if-mismatch -d $(DARK_SATURATION)/wrap -i $(CURDIR)/tests/cases/dark_frames_wrap.patch
	if BENCH_SOURCE=$(DARK_SATURATION)/wrap $(call DARK_SATURATION_RUN,wrap) > $(DARK_SATURATION)/wrap.txt 2>&1; then \
	  echo "FAIL  the saturation run passed the copy of tests/cases/dark_frames_wrap.patch"; exit 1; fi
	grep "^FAIL  test=dark_saturation" $(DARK_SATURATION)/wrap.txt
	echo "PASS  the saturation run fails the copy where DARK wraps"
