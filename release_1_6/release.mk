# release 1.6: release 1.5's function with the strip count cleared as LOAD falls and the gain macros' enables cleared
# at a clock edge, a new implementation on release 1.5's outline and pins

RELEASE := $(BUILD)/release_1_6
RELEASE_SOURCE := $(RELEASE)/source
RELEASE_FINAL := $(RELEASE)/flow/final/$(TOP)
RELEASE_FILL_FINAL := $(RELEASE)/fill/final/$(TOP)
RELEASE_SYNTH := $(RELEASE)/flow/synth/$(TOP).v
RELEASE_SIGNOFF := $(BUILD)/signoff/$(TOP)_1_6
# The fill-aware check's timing without the bound must agree with sign-off's to 15 ps here, since its worst setup path
# starts at a bank's A_DOUT, where the two timers take the memories' slew thresholds apart by 14.5 ps (run
# release-1.6-1). Its clock root, built as the grade's, draws too little for three times its rate to break the 125 C
# limit, so the electromigration check's failing case raises the rate ten times, as the grade's does.
RELEASE_SETTINGS = IMPL=$(RELEASE) FLOW_BUILD=$(RELEASE)/flow IMPL_PERIOD=8.68 IMPL_BASE_GOAL=tick-seen-source IMPL_BASE=$(TICK_SOURCE)/src \
  IMPL_PATCHES="$(sort $(wildcard release_1_6/*.patch))" IMPL_CONSTRAINTS_DIR=constraints \
  IMPL_FLOW_SDC=constraints/flow_filled.sdc IMPL_SIGNOFF_CONFIG=signoff/$(TOP)_1_6.toml \
  IMPL_DENSITY_CONFIG=signoff/$(TOP)_1_6_density.toml IMPL_VIEWS=$(BUILD)/views IMPL_FILL_TOLERANCE=0.015 IMPL_EM_HOT_FACTOR=10 \
  IMPL_MORE_CHECKS="release-changes release-dark-saturation release-mutant-proofs" ECO_REPAIR_DESIGN=1

RELEASE_GOALS := source synth place cts route final parasitics classes fill spares-check signoff-density timing em \
  config xprop density macro-pins gain-pins check-floorplan equivalence early
.PHONY: $(addprefix release-,$(RELEASE_GOALS)) signoff-release release-1-6-views

$(addprefix release-,$(RELEASE_GOALS)):
	$(MAKE) $(patsubst release-%,impl-%,$@) $(RELEASE_SETTINGS)

signoff-release:
	$(MAKE) impl-signoff $(RELEASE_SETTINGS)

release-1-6-views:
	$(MAKE) impl-views $(RELEASE_SETTINGS)

# release 1.5's RTL against release 1.6's, both synthesised at 8.68 ns, register by register: exactly the registers
# of the mended strip count and gain macro enables may differ
RELEASE_CHANGES := $(RELEASE)/changes

.PHONY: release-changes do-release-changes

release-changes: release-synth tick-seen-synth
	$(STAMP) $(RELEASE_CHANGES)/changes.stamp --inputs $(TICK_SYNTH) $(RELEASE_SYNTH) tools/changed_points.sh \
	  release_1_6/changed_registers.txt eco/earlier_strips/check_changes.py \
	  --outputs $(RELEASE_CHANGES)/points.txt -- $(MAKE) do-release-changes

# The gain enable and write registers lose their clear, so synthesis names their cells anew; release 1.5's copy takes
# release 1.6's names for them, since the comparison pairs registers by name.
do-release-changes:
	rm -rf $(RELEASE_CHANGES) && mkdir -p $(RELEASE_CHANGES)
	sed -e 's/\(u_gain_memory\.macro_enable\[[01]\]\)\$$_DFF_PP0_/\1$$_DFF_P_/g' \
	  -e 's/\(u_gain_memory\.macro_write\)\$$_DFF_PP0_/\1$$_DFF_P_/g' $(TICK_SYNTH) > $(RELEASE_CHANGES)/release_1_5.v
	test $$(grep -c 'u_gain_memory\.macro_\(enable\[[01]\]\|write\)\$$_DFF_P_ ' $(RELEASE_CHANGES)/release_1_5.v) -eq 3
	MAX_DIFFERENCES=100 $(CHANGED_RUN) $(RELEASE_CHANGES)/release_1_5.v $(RELEASE_SYNTH) $(RELEASE_CHANGES)/work \
	  $(RELEASE_CHANGES)/points.txt $(TICK_LIBS)
	$(PYTHON) eco/earlier_strips/check_changes.py --points $(RELEASE_CHANGES)/points.txt \
	  --registers release_1_6/changed_registers.txt --clear

# lock, design, bench, coverage and mutants of release 1.6, as in CI
.PHONY: release-bench release-model-selftest

release-bench: release-source
	signoff run signoff/$(TOP)_1_6.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci-release \
	  -j $(THREADS)

# the reference model's tests in release 1.6's tree, and on a copy whose ticks never set TICK_SEEN, which must fail
RELEASE_MODEL_BAD := $(RELEASE)/model_bad

release-model-selftest: release-source
	cd $(RELEASE_SOURCE)/src && $(PYTHON) -m unittest model.selftest
	rm -rf $(RELEASE_MODEL_BAD) && mkdir -p $(RELEASE_MODEL_BAD) && cp -r $(RELEASE_SOURCE)/src/model $(RELEASE_MODEL_BAD)/
	patch -p1 --no-backup-if-mismatch -d $(RELEASE_MODEL_BAD) -i $(CURDIR)/tests/cases/model_tick_seen_never_set.patch
	if (cd $(RELEASE_MODEL_BAD) && $(PYTHON) -m unittest model.selftest > selftest.txt 2>&1); then \
	  echo "FAIL  the model's tests pass a model whose ticks never set TICK_SEEN"; exit 1; fi
	grep "^FAIL: test_every_kind_of_tick_sets_it" $(RELEASE_MODEL_BAD)/selftest.txt
	echo "PASS  the model's tests on release 1.6, and they fail a model whose ticks never set TICK_SEEN"

# picture of release 1.6's final layout, drawn by KLayout from the GDS with the kit's layer colours
.PHONY: release-picture

release-picture: release-fill
	$(PYTHON) flow/picture_gds.py $(RELEASE_FILL_FINAL).gds $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
	  $(RELEASE)/fill/final/layout.png > $(RELEASE)/fill/final/picture.log 2>&1
	test -s $(RELEASE)/fill/final/layout.png

# DARK saturates after 65,535 dark frames, 5.3 million cycles and about five minutes, which is too long for the
# sign-off runs: the bench's dark_saturation run covers it on release 1.6's tree, and must fail on a copy where DARK
# wraps
RELEASE_SATURATION := $(abspath $(RELEASE))/saturation
RELEASE_SATURATION_RUN = BENCH_BUILD=$(RELEASE_SATURATION)/$(1) BENCH_TIMEOUT=1800 BENCH_THREADS=$(THREADS) \
  scripts/run_bench.sh --run "+test=dark_saturation +seed=13"

.PHONY: release-dark-saturation

release-dark-saturation: release-source
	rm -rf $(RELEASE_SATURATION) && mkdir -p $(RELEASE_SATURATION)
	BENCH_SOURCE=$(RELEASE_SOURCE)/src $(call RELEASE_SATURATION_RUN,release)
	cp -r $(RELEASE_SOURCE)/src $(RELEASE_SATURATION)/wrap
	patch -p1 --no-backup-if-mismatch -d $(RELEASE_SATURATION)/wrap -i $(CURDIR)/tests/cases/dark_frames_wrap.patch
	if BENCH_SOURCE=$(RELEASE_SATURATION)/wrap $(call RELEASE_SATURATION_RUN,wrap) > $(RELEASE_SATURATION)/wrap.txt 2>&1; then \
	  echo "FAIL  the saturation run passed the copy of tests/cases/dark_frames_wrap.patch"; exit 1; fi
	grep "^FAIL  test=dark_saturation" $(RELEASE_SATURATION)/wrap.txt
	echo "PASS  the saturation run fails the copy where DARK wraps"

# Release 1.6's draw leaves release 1.0's survivors 21, 24, 95 and 102 (now 23, 27, 96 and 103). The proof of 21 and
# the unit proofs of 24 and 102, each with its bad input, run again here on release 1.6's tree; 95's unit proof takes
# about 85 minutes and is left to make mutant-units-open on release 1.0's RTL.
RELEASE_MUTANTS := $(abspath $(RELEASE))/mutants

release_mutant_proof = (cd $(RELEASE_SOURCE)/src && bash $(CURDIR)/tools/mutant_proof.sh \
  --patch $(CURDIR)/$(MUTANT_CASES)/$(1).patch --work $(RELEASE_MUTANTS)/$(1) --files $(RELEASE_MUTANTS)/files.f \
  --top $(TOP) $(MUTANT_PORTS) $(foreach library,$(MUTANT_LIBS),--lib $(library)) --define FUNCTIONAL \
  $(foreach box,$(MUTANT_BOXES_$(1)),--box $(box)) --budget $(MUTANT_BUDGET) --threads $(MUTANT_THREADS) \
  --expect $(2)) 2>&1 | tee $(RELEASE_MUTANTS)/$(1).log

release_unit_proof = (cd $(RELEASE_SOURCE)/src && bash $(CURDIR)/scripts/unit_proof.sh --unit $(CURDIR)/tests/units/$(1).sv \
  --work $(RELEASE_MUTANTS)/$(1)$(if $(2),_$(2)) $(foreach file,$(UNIT_RTL_$(1)),--rtl $(file)) \
  $(foreach file,$(UNIT_MODELS_$(1)),--model $(CURDIR)/$(file)) \
  $(if $(2),--patch $(CURDIR)/$(MUTANT_CASES)/$(2).patch $(if $(UNIT_RENAME_$(1)),--rename $(UNIT_RENAME_$(1)))) \
  $(UNIT_OPTIONS_$(1)) --timeout $(or $(UNIT_TIMEOUT_$(1)),$(UNIT_TIMEOUT)) --expect $(3)) 2>&1 \
  | tee $(RELEASE_MUTANTS)/$(1)$(if $(2),_$(2)).log

.PHONY: release-mutant-proofs

release-mutant-proofs: release-source setup
	rm -rf $(RELEASE_MUTANTS) && mkdir -p $(RELEASE_MUTANTS)
	sed 's#.*/src/##' $(RELEASE_SOURCE)/files.f > $(RELEASE_MUTANTS)/files.f
	$(call release_mutant_proof,$(MUTANT_BAD),different)
	grep "^mutant_proof: PASS $(MUTANT_BAD) differs from the original RTL" $(RELEASE_MUTANTS)/$(MUTANT_BAD).log
	$(call release_mutant_proof,21,equal)
	$(call release_unit_proof,column_reader_equal,24,proved)
	$(call release_unit_proof,column_reader_equal,bug_last_neighbour_kept,failed)
	$(call release_unit_proof,corner_turn_equal,102,proved)
	$(call release_unit_proof,corner_turn_equal,bug_bank_address_half_a,failed)
	$(call release_unit_proof,corner_turn_enables,,proved)
	$(call release_unit_proof,corner_turn_enables,102,failed)
	echo "PASS  release 1.6's survivors 23, 27 and 103 proved, each proof failing its bad input"

# 95 (now 96) at the banks, about 85 minutes, outside make signoff
.PHONY: release-mutant-proofs-open

release-mutant-proofs-open: release-source setup
	mkdir -p $(RELEASE_MUTANTS)
	$(call release_unit_proof,column_reader_banks_equal,bug_left_neighbour_kept,failed)
	$(call release_unit_proof,column_reader_banks_equal,95,proved)
	echo "PASS  release 1.6's survivor 96 proved at the banks, the proof failing its bad input"
