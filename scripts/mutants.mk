# surviving mutants proved equal to the RTL, and a real bug that the proof must reject

MUTANTS := $(BUILD)/checks/mutants
MUTANT_CASES := tests/cases/mutants
MUTANT_THREADS := 2
MUTANT_BUDGET := 600
MUTANT_MACROS = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
MUTANT_LIBS = $(SC_SLOW_LIB) $(foreach macro,$(MUTANT_MACROS),$(MEMORY_SLOW_$(macro)))

# the mutants that the project claims as proved
MUTANT_PROOFS := 21

# modules kept as boxes on both sides; each box must see the same pins in every cycle, which is a stronger claim
MUTANT_BOXES_21 := register_port raster_formatter corner_turn column_reader gain_memory calibration_lane
MUTANT_HOLDS_21 :=

# unproved, kept for a retry with MUTANT_PROOFS="24 95 102"; scan_en is held low because the RTL has no scan chains
MUTANT_BOXES_24 := register_port control_registers raster_formatter corner_turn gain_memory
MUTANT_HOLDS_24 := scan_en=0

# the bank enable changes, so the banks are read as the kit's own model instead of being compared at their pins
MUTANT_BANK := RM_IHPSG13_1P_512x32_c2_bm_bist
MUTANT_BANK_MODELS = $(MEMORY_VERILOG_$(MUTANT_BANK)) $(dir $(MEMORY_VERILOG_$(MUTANT_BANK)))RM_IHPSG13_1P_core_behavioral_bm_bist.v
MUTANT_BOXES_95 := register_port control_registers raster_formatter gain_memory calibration_lane
MUTANT_HOLDS_95 := scan_en=0
MUTANT_MODELS_95 = $(MUTANT_BANK_MODELS)
MUTANT_LIBS_95 = $(SC_SLOW_LIB)
MUTANT_BOXES_102 := $(MUTANT_BOXES_95)
MUTANT_HOLDS_102 := $(MUTANT_HOLDS_95)
MUTANT_MODELS_102 = $(MUTANT_MODELS_95)
MUTANT_LIBS_102 = $(MUTANT_LIBS_95)

MUTANT_BAD := bug_count_flips_kept
MUTANT_BOXES_$(MUTANT_BAD) := $(MUTANT_BOXES_21)
MUTANT_HOLDS_$(MUTANT_BAD) := $(MUTANT_HOLDS_21)

MUTANT_PORTS = $(shell $(PYTHON) -c 'import json; design = json.load(open("design.json")); \
  print(" ".join(["--clock " + clock["port"] for clock in design["clocks"]] + \
  ["--reset %s=%d" % (reset["port"], reset["active"] == "high") for reset in [design["reset"]] + design["more_resets"]]))')

mutant_proof = bash tools/mutant_proof.sh --patch $(MUTANT_CASES)/$(1).patch --work $(MUTANTS)/$(1) \
  --files $(MUTANTS)/files.f --top $(TOP) $(MUTANT_PORTS) \
  $(foreach library,$(or $(MUTANT_LIBS_$(1)),$(MUTANT_LIBS)),--lib $(library)) \
  $(foreach model,$(MUTANT_MODELS_$(1)),--model $(model)) --define FUNCTIONAL \
  $(foreach box,$(MUTANT_BOXES_$(1)),--box $(box)) $(foreach hold,$(MUTANT_HOLDS_$(1)),--hold $(hold)) \
  --budget $(MUTANT_BUDGET) --threads $(MUTANT_THREADS)

.PHONY: mutant-proofs do-mutant-proofs

mutant-proofs: setup
	$(MAKE) do-mutant-proofs

do-mutant-proofs:
	rm -rf $(MUTANTS) && mkdir -p $(MUTANTS)
	printf '%s\n' $(RTL_FILES) > $(MUTANTS)/files.f

	$(call mutant_proof,$(MUTANT_BAD)) --expect different 2>&1 | tee $(MUTANTS)/$(MUTANT_BAD).log
	grep "^mutant_proof: PASS $(MUTANT_BAD) differs from the original RTL" $(MUTANTS)/$(MUTANT_BAD).log
	echo "PASS  the mutant proof rejects $(MUTANT_BAD)"

	failed=; \
	$(foreach number,$(MUTANT_PROOFS),$(call mutant_proof,$(number)) 2>&1 | tee $(MUTANTS)/$(number).log || failed="$$failed $(number)";) \
	if [ -n "$$failed" ]; then echo "FAIL  mutants not proved:$$failed"; exit 1; fi
	echo "PASS  mutants proved equal to the RTL: $(MUTANT_PROOFS)"
