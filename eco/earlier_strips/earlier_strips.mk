# release 1.2: earlier strips returned at a load, an ECO on the release 1.1 routed database

EARLIER := $(BUILD)/eco/earlier_strips
EARLIER_PATCHES := $(sort $(wildcard eco/earlier_strips/*.patch))
EARLIER_SOURCE := $(EARLIER)/source
EARLIER_SYNTH := $(EARLIER)/synth/$(TOP).v

.PHONY: earlier-strips-source earlier-strips-synth earlier-strips-bench

# the release 1.1 copy with the release 1.2 patches on top
earlier-strips-source: dark-columns-source
	$(STAMP) $(EARLIER)/source.stamp --inputs $(DARK_SOURCE)/files.f $(shell find $(DARK_SOURCE)/src -type f 2>/dev/null | sort) \
	  $(EARLIER_PATCHES) eco/earlier_strips/source.py \
	  --outputs $(EARLIER_SOURCE)/design.json $(EARLIER_SOURCE)/files.f \
	  -- $(PYTHON) eco/earlier_strips/source.py --base $(DARK_SOURCE)/src --patches $(EARLIER_PATCHES) --out $(EARLIER_SOURCE)

# lock, design and bench of release 1.2, as in CI
earlier-strips-bench: earlier-strips-source
	signoff run signoff/$(TOP)_earlier_strips.toml --only lock,design,bench --out $(BUILD)/signoff-ci-earlier-strips -j $(THREADS)

# the release 1.2 RTL, resynthesised with the release 1.0 script and settings
earlier-strips-synth: earlier-strips-source setup
	$(STAMP) $(EARLIER)/synth.stamp --inputs $(EARLIER_SOURCE)/files.f $(shell cat $(EARLIER_SOURCE)/files.f 2>/dev/null) $(CONSTRAINTS) tools/synth.tcl \
	  --outputs $(EARLIER_SYNTH) \
	  -- $(MAKE) do-synth FLOW_BUILD=$(EARLIER) RTL_FILES="$(shell cat $(EARLIER_SOURCE)/files.f 2>/dev/null)"

EARLIER_LIBS = $(SC_SLOW_LIB) $(MACRO_SLOW_LIBS)
EARLIER_CHANGED := eco/earlier_strips/changed_registers.txt
EARLIER_EDIT := $(EARLIER)/edit

.PHONY: earlier-strips-changes do-earlier-strips-changes earlier-strips-edit do-earlier-strips-edit

# the change set, before any layout: release 1.1's final netlist against the resynthesised release 1.2 netlist,
# register by register
earlier-strips-changes: earlier-strips-synth dark-columns-final
	$(STAMP) $(EARLIER)/changes.stamp --inputs $(DARK_FINAL).v $(EARLIER_SYNTH) $(EARLIER_CHANGED) \
	  eco/earlier_strips/check_changes.py tools/changed_points.sh tests/cases/changed_points_state.txt \
	  --outputs $(EARLIER)/changes/points.txt -- $(MAKE) do-earlier-strips-changes

do-earlier-strips-changes:
	$(CHANGED_RUN) $(DARK_FINAL).v $(EARLIER_SYNTH) $(EARLIER)/changes/work $(EARLIER)/changes/points.txt $(EARLIER_LIBS)
	$(PYTHON) eco/earlier_strips/check_changes.py --points $(EARLIER)/changes/points.txt --registers $(EARLIER_CHANGED)
	if $(PYTHON) eco/earlier_strips/check_changes.py --points tests/cases/changed_points_state.txt \
	  --registers $(EARLIER_CHANGED); then echo "FAIL  the change-set check passes a half state register"; exit 1; fi

# the edit on a copy of release 1.1's final netlist, at the nets that carry the full-match terms, proved equal to
# the release 1.2 RTL and, register by register, to its resynthesised netlist. The unedited netlist is the bad
# input: the change-set step finds it different at the 14 registers.
earlier-strips-edit: earlier-strips-changes
	$(STAMP) $(EARLIER)/edit.stamp --inputs $(DARK_FINAL).v $(EARLIER_SYNTH) $(shell cat $(EARLIER_SOURCE)/files.f 2>/dev/null) \
	  $(EARLIER_CHANGED) eco/earlier_strips/terms.py eco/earlier_strips/netlist.py tools/equivalence.sh tools/changed_points.sh \
	  --outputs $(EARLIER_EDIT)/terms.tcl $(EARLIER_EDIT)/$(TOP).v -- $(MAKE) do-earlier-strips-edit

do-earlier-strips-edit:
	rm -rf $(EARLIER_EDIT) && mkdir -p $(EARLIER_EDIT)
	$(PYTHON) eco/earlier_strips/terms.py --netlist $(DARK_FINAL).v --liberty $(SC_SLOW_LIB) --registers $(EARLIER_CHANGED) \
	  --tcl $(EARLIER_EDIT)/terms.tcl --edited $(EARLIER_EDIT)/$(TOP).v | tee $(EARLIER_EDIT)/terms.txt
	$(EQUIV_RUN) $(TOP) $(EARLIER_EDIT)/$(TOP).v $(EARLIER)/synth/stages $(EARLIER_EDIT)/equivalence \
	  $(EARLIER)/synth/files.f $(EARLIER_LIBS)
	$(CHANGED_RUN) $(EARLIER_EDIT)/$(TOP).v $(EARLIER_SYNTH) $(EARLIER_EDIT)/paired $(EARLIER_EDIT)/paired.txt $(EARLIER_LIBS)
	test ! -s $(EARLIER_EDIT)/paired.txt
	echo "PASS  the edited netlist equals the release 1.2 RTL and its netlist, which release 1.1's differs from at 14 registers"

# unit proofs: the frame halves without the assumption that no tick comes in the load-rise cycle, on release 1.2's
# RTL, on release 1.1's (which must fail) and against a bad input; the read rule on release 1.2's scheduler
EARLIER_UNITS := $(abspath $(EARLIER))/units
earlier_unit = bash $(CURDIR)/scripts/unit_proof.sh --unit $(CURDIR)/tests/units/$(1).sv --work $(EARLIER_UNITS)/$(2) \
  $(foreach file,$(UNIT_RTL_$(1)),--rtl $(file)) $(foreach file,$(UNIT_MODELS_$(1)),--model $(CURDIR)/$(file)) \
  --define TICK_AT_LOAD_RISE $(if $(3),--patch $(CURDIR)/$(MUTANT_CASES)/$(3).patch) --timeout $(UNIT_TIMEOUT) \
  --expect $(4) 2>&1 | tee $(EARLIER_UNITS)/$(2).log

.PHONY: earlier-strips-units

earlier-strips-units: earlier-strips-source
	rm -rf $(EARLIER_UNITS) && mkdir -p $(EARLIER_UNITS)
	cd $(EARLIER_SOURCE)/src && $(call earlier_unit,frame_halves,frame_halves,,proved)
	cd $(DARK_SOURCE)/src && $(call earlier_unit,frame_halves,frame_halves_release_1_1,,failed)
	cd $(EARLIER_SOURCE)/src && $(call earlier_unit,frame_halves,frame_halves_bug_flush_in_flight,bug_flush_in_flight,failed)
	cd $(EARLIER_SOURCE)/src && $(call earlier_unit,column_reader_reads,column_reader_reads,,proved)
	cd $(EARLIER_SOURCE)/src && $(call earlier_unit,column_reader_reads,column_reader_reads_95,95,failed)
	echo "PASS  unit proofs of release 1.2: no tick in the load-rise cycle shows a half that is filling; release 1.1 fails"

# the ECO on the release 1.1 routed database
EARLIER_ORFS_HOME := $(EARLIER)/orfs
EARLIER_ORFS_RESULTS := $(EARLIER_ORFS_HOME)/results/ihp-sg13g2/$(TOP)/base
EARLIER_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(EARLIER_ORFS_HOME) \
  FLOW_BUILD=$(FLOW_BUILD) KIT_BUILD=$(KIT_BUILD) NUM_CORES=$(THREADS) $(ORFS_TOOL)
EARLIER_HOOKS := eco/earlier_strips/eco.tcl eco/earlier_strips/edit_mask.tcl flow/decap.tcl scripts/scale_spef.py
EARLIER_HOLD_MARGIN := 0.12
EARLIER_FINAL := $(EARLIER)/final/$(TOP)

.PHONY: earlier-strips-eco do-earlier-strips-eco earlier-strips-final do-earlier-strips-final earlier-strips

earlier-strips-eco: earlier-strips-edit
	$(STAMP) $(EARLIER)/eco.stamp --inputs $(DARK_FINAL).odb $(DARK_FINAL).def $(EARLIER_EDIT)/terms.tcl \
	  eco/earlier_strips/start.sha256 $(CONSTRAINTS) $(EARLIER_HOOKS) \
	  --outputs $(EARLIER)/eco/$(TOP).odb $(EARLIER)/reports/eco.txt -- $(MAKE) do-earlier-strips-eco

# the ECO applies to the signed-off release 1.1 layout alone, whose DEF make rebuilds exactly
do-earlier-strips-eco:
	rm -rf $(EARLIER)/eco && mkdir -p $(EARLIER)/eco $(EARLIER)/reports
	sha256sum --check eco/earlier_strips/start.sha256
	$(EARLIER_ORFS) run RUN_SCRIPT=eco/earlier_strips/eco.tcl EARLIER_INPUT=$(CURDIR)/$(DARK_FINAL).odb EARLIER_METHOD=mask \
	  EARLIER_EDIT_OBJECTS=$(abspath $(EARLIER_EDIT))/terms.tcl EARLIER_OUTPUT=$(abspath $(EARLIER))/eco/$(TOP).odb \
	  EARLIER_DIR=$(abspath $(EARLIER))/eco EARLIER_REPORT=$(abspath $(EARLIER))/reports/eco.txt \
	  EARLIER_HOLD_MARGIN=$(EARLIER_HOLD_MARGIN) 2>&1 | tee $(EARLIER)/eco/eco.log
	$(PYTHON) scripts/check_flow.py --logs $(EARLIER)/eco/eco.log --route-log $(EARLIER)/eco/eco.log $(DARK_EXPECTED)
	cat $(EARLIER)/reports/eco.txt

# final database, DEF, netlist and GDS of release 1.2
earlier-strips-final: earlier-strips-eco
	$(STAMP) $(EARLIER)/final.stamp --inputs $(EARLIER)/eco/$(TOP).odb \
	  --outputs $(EARLIER_FINAL).odb $(EARLIER_FINAL).def $(EARLIER_FINAL).v $(EARLIER_FINAL).gds -- $(MAKE) do-earlier-strips-final

do-earlier-strips-final:
	rm -rf $(EARLIER)/final $(EARLIER_ORFS_RESULTS)/6_* && mkdir -p $(EARLIER)/final $(EARLIER_ORFS_RESULTS)
	cp $(EARLIER)/eco/$(TOP).odb $(EARLIER_ORFS_RESULTS)/5_route.odb
	cp constraints/flow.sdc $(EARLIER_ORFS_RESULTS)/5_route.sdc
	$(EARLIER_ORFS) -o $(EARLIER_ORFS_RESULTS)/5_route.odb -o $(EARLIER_ORFS_RESULTS)/5_route.sdc finish
	for kind in odb def v gds; do cp $(EARLIER_ORFS_RESULTS)/6_final.$$kind $(EARLIER_FINAL).$$kind; done
	$(PYTHON) scripts/check_flow.py --logs $(EARLIER_ORFS_HOME)/logs/ihp-sg13g2/$(TOP)/base/6_*.log

earlier-strips: earlier-strips-final

# sign-off of release 1.2, with the project's own checks: scan shift through every chain, floorplan and scan
# targets, nothing on TopMetal2, and the clock tree and the path report on the sign-off run's parasitics
EARLIER_SIGNOFF_CONFIG := signoff/$(TOP)_earlier_strips.toml
EARLIER_CHECKS := $(EARLIER)/checks

.PHONY: signoff-earlier-strips

signoff-earlier-strips: earlier-strips-final earlier-strips-units
	$(MAKE) do-check-scan SCAN_NETLIST=$(EARLIER_FINAL).v CHECKS=$(EARLIER_CHECKS)
	$(CHECK_FLOORPLAN) --def $(EARLIER_FINAL).def --outline $(FLOW_BUILD)/outline.json --stitched --final
	$(PYTHON) scripts/check_tm2.py --gds $(EARLIER_FINAL).gds --none
	status=0; \
	$(call SIGNOFF_WHOLE,$(EARLIER_SIGNOFF_CONFIG)) || status=$$?; \
	$(MAKE) check-clock-tree CLOCK_DB=$(EARLIER_FINAL).odb CLOCK_SPEF_DIR=$(BUILD)/signoff/$(TOP)_earlier_strips/parasitics \
	  CHECKS=$(EARLIER_CHECKS) || status=1; \
	$(MAKE) paths PATHS_DB=$(EARLIER_FINAL).odb PATHS_SPEF_DIR=$(BUILD)/signoff/$(TOP)_earlier_strips/parasitics \
	  PATHS_DIR=$(EARLIER_CHECKS)/paths || status=1; \
	exit $$status

# the load-rise case of the bench's enable run on release 1.1's RTL, which must fail, beside release 1.2's
EARLIER_BEFORE := $(abspath $(EARLIER))/before
EARLIER_ENABLE_RUN = BENCH_BUILD=$(EARLIER_BEFORE)/$(1) BENCH_THREADS=$(THREADS) scripts/run_bench.sh --run "+test=enable +seed=5"

.PHONY: earlier-strips-bench-before

earlier-strips-bench-before: earlier-strips-source
	rm -rf $(EARLIER_BEFORE) && mkdir -p $(EARLIER_BEFORE)
	BENCH_SOURCE=$(EARLIER_SOURCE)/src $(call EARLIER_ENABLE_RUN,release_1_2) | tee $(EARLIER_BEFORE)/release_1_2.txt
	cp -r $(EARLIER_SOURCE)/src $(EARLIER_BEFORE)/release_1_1
	patch -R -p1 --no-backup-if-mismatch -d $(EARLIER_BEFORE)/release_1_1 -i $(CURDIR)/eco/earlier_strips/rtl.patch
	if BENCH_SOURCE=$(EARLIER_BEFORE)/release_1_1 $(call EARLIER_ENABLE_RUN,release_1_1) > $(EARLIER_BEFORE)/release_1_1.txt 2>&1; then \
	  echo "FAIL  the enable run passed release 1.1's RTL"; exit 1; fi
	grep -q "^FAIL  test=enable" $(EARLIER_BEFORE)/release_1_1.txt
	grep -h "^ERROR\|^BENCH FAIL" $(EARLIER_BEFORE)/release_1_1/test_enable_seed_5.log | head -12
	echo "PASS  the enable run fails release 1.1's RTL at the load-rise case and passes release 1.2's"

# the fallback tried on the same start, outside the release: copies of the 14 registers' data cones in place of the
# mask, with their tick paths reported and the netlist proved equal to the release 1.2 RTL
EARLIER_TRIAL := $(EARLIER)/trial_cones
EARLIER_TRIAL_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(EARLIER_TRIAL)/orfs \
  FLOW_BUILD=$(FLOW_BUILD) KIT_BUILD=$(KIT_BUILD) NUM_CORES=$(THREADS) $(ORFS_TOOL)

.PHONY: earlier-strips-trial-cones

earlier-strips-trial-cones: earlier-strips-edit
	rm -rf $(EARLIER_TRIAL) && mkdir -p $(EARLIER_TRIAL)/eco
	sha256sum --check eco/earlier_strips/start.sha256
	$(PYTHON) eco/earlier_strips/cones.py --patched $(EARLIER_SYNTH) --released $(DARK_FINAL).v --liberty $(SC_SLOW_LIB) \
	  --registers $(EARLIER_CHANGED) --tcl $(EARLIER_TRIAL)/cones.tcl | tee $(EARLIER_TRIAL)/cones.txt
	$(EARLIER_TRIAL_ORFS) run RUN_SCRIPT=eco/earlier_strips/eco.tcl EARLIER_INPUT=$(CURDIR)/$(DARK_FINAL).odb EARLIER_METHOD=cones \
	  EARLIER_EDIT_OBJECTS=$(abspath $(EARLIER_TRIAL))/cones.tcl EARLIER_OUTPUT=$(abspath $(EARLIER_TRIAL))/eco/$(TOP).odb \
	  EARLIER_NETLIST=$(abspath $(EARLIER_TRIAL))/eco/$(TOP).v EARLIER_DIR=$(abspath $(EARLIER_TRIAL))/eco \
	  EARLIER_REPORT=$(abspath $(EARLIER_TRIAL))/eco.txt EARLIER_HOLD_MARGIN=$(EARLIER_HOLD_MARGIN) 2>&1 | tee $(EARLIER_TRIAL)/eco/eco.log
	$(PYTHON) scripts/check_flow.py --logs $(EARLIER_TRIAL)/eco/eco.log --route-log $(EARLIER_TRIAL)/eco/eco.log $(DARK_EXPECTED)
	$(EQUIV_RUN) $(TOP) $(EARLIER_TRIAL)/eco/$(TOP).v $(EARLIER)/synth/stages $(EARLIER_TRIAL)/equivalence \
	  $(EARLIER)/synth/files.f $(EARLIER_LIBS)
	cat $(EARLIER_TRIAL)/eco.txt

# the reference model's own tests for every release, and a copy of release 1.2's model that takes a tick ahead of
# a write in the same cycle, which the load-rise case must fail
MODEL_BAD := $(abspath $(EARLIER))/model_tick_before_write

.PHONY: model-selftest

model-selftest: earlier-strips-source
	$(PYTHON) -m unittest model.selftest
	cd $(DARK_SOURCE)/src && $(PYTHON) -m unittest model.selftest
	cd $(EARLIER_SOURCE)/src && $(PYTHON) -m unittest model.selftest
	rm -rf $(MODEL_BAD) && cp -r $(EARLIER_SOURCE)/src $(MODEL_BAD)
	patch -p1 --no-backup-if-mismatch -d $(MODEL_BAD) -i $(CURDIR)/tests/cases/model_tick_before_write.patch
	if (cd $(MODEL_BAD) && $(PYTHON) -m unittest model.selftest > selftest.txt 2>&1); then \
	  echo "FAIL  the model's tests pass a model that takes a tick ahead of a write"; exit 1; fi
	grep "^ERROR: test_load_and_enable_together\|^FAIL: test_load_and_enable_together" $(MODEL_BAD)/selftest.txt
	echo "PASS  the model's tests of every release, and the load-rise case fails the bad model"
