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

# unit proofs of the survivors with PDR, each unit against its bad input
UNIT_PROOFS := $(BUILD)/checks/mutant_units
UNIT_TIMEOUT := 900
UNIT_FRAMES := rtl/frame_scheduler.sv rtl/control_registers.sv rtl/clock_gate.sv
UNIT_FRAME_MODELS := tests/units/clock_gate_cell.sv tests/units/frame_source.sv
UNIT_BANKS := rtl/corner_turn.sv rtl/sram_512x32.sv rtl/clock_gate.sv
UNIT_BANK_MODELS := tests/units/sram_watch.sv tests/units/clock_gate_cell.sv

UNIT_RTL_frame_halves := $(UNIT_FRAMES)
UNIT_MODELS_frame_halves := $(UNIT_FRAME_MODELS)
UNIT_RTL_column_reader_reads := $(UNIT_FRAMES) rtl/column_reader.sv
UNIT_MODELS_column_reader_reads := $(UNIT_FRAME_MODELS)
UNIT_RTL_corner_turn_enables := $(UNIT_BANKS)
UNIT_MODELS_corner_turn_enables := $(UNIT_BANK_MODELS)
UNIT_RTL_column_reader_equal := $(UNIT_FRAMES) rtl/column_reader.sv
UNIT_MODELS_column_reader_equal := $(UNIT_FRAME_MODELS)
UNIT_RENAME_column_reader_equal := column_reader
UNIT_RTL_corner_turn_equal := $(UNIT_FRAMES) rtl/column_reader.sv $(UNIT_BANKS)
UNIT_MODELS_corner_turn_equal := $(UNIT_FRAME_MODELS) $(UNIT_BANK_MODELS)
UNIT_RENAME_corner_turn_equal := corner_turn
UNIT_RTL_corner_turn_capture := $(UNIT_BANKS)
UNIT_MODELS_corner_turn_capture := $(UNIT_BANK_MODELS) tests/units/corner_turn_model.sv
UNIT_OPTIONS_corner_turn_capture := --multiclock
UNIT_RTL_column_reader_banks_equal := $(UNIT_FRAMES) rtl/column_reader.sv rtl/sram_512x32.sv
UNIT_MODELS_column_reader_banks_equal := $(UNIT_FRAME_MODELS) tests/units/sram_watch.sv tests/units/corner_turn_model.sv
UNIT_RENAME_column_reader_banks_equal := column_reader
UNIT_TIMEOUT_column_reader_banks_equal := 10000
UNIT_RTL_calibration_lane_pattern := $(UNIT_FRAMES) rtl/calibration_lane.sv
UNIT_MODELS_calibration_lane_pattern := $(UNIT_FRAME_MODELS)
UNIT_OPTIONS_calibration_lane_pattern := --multiclock
UNIT_TIMEOUT_calibration_lane_pattern := 1800

# unit, patch (none for the RTL itself), expected result
unit_proof = bash scripts/unit_proof.sh --unit tests/units/$(1).sv --work $(UNIT_PROOFS)/$(1)$(if $(2),_$(2)) \
  $(foreach file,$(UNIT_RTL_$(1)),--rtl $(file)) $(foreach file,$(UNIT_MODELS_$(1)),--model $(file)) \
  $(if $(2),--patch $(MUTANT_CASES)/$(2).patch $(if $(UNIT_RENAME_$(1)),--rename $(UNIT_RENAME_$(1)))) \
  $(UNIT_OPTIONS_$(1)) --timeout $(or $(UNIT_TIMEOUT_$(1)),$(UNIT_TIMEOUT)) --expect $(3) 2>&1 | tee $(UNIT_PROOFS)/$(1)$(if $(2),_$(2)).log

.PHONY: mutant-units mutant-units-open

mutant-units:
	rm -rf $(UNIT_PROOFS) && mkdir -p $(UNIT_PROOFS)

	$(call unit_proof,frame_halves,,proved)
	$(call unit_proof,frame_halves,bug_flush_in_flight,failed)

	$(call unit_proof,column_reader_reads,,proved)
	$(call unit_proof,column_reader_reads,95,failed)
	$(call unit_proof,corner_turn_enables,,proved)
	$(call unit_proof,corner_turn_enables,102,failed)

	$(call unit_proof,column_reader_equal,24,proved)
	$(call unit_proof,column_reader_equal,bug_last_neighbour_kept,failed)
	$(call unit_proof,corner_turn_equal,102,proved)
	$(call unit_proof,corner_turn_equal,bug_bank_address_half_a,failed)
	$(call unit_proof,corner_turn_capture,,proved)
	$(call unit_proof,corner_turn_capture,bug_capture_on_read,failed)
	echo "PASS  unit proofs: 24 and 102 equal at the outputs read, 95 and 102 break the read and enable rules"

# the long proofs, outside `make mutant-units`: 95 at the banks takes about 85 minutes, and the lane pattern has not
# been decided within its time-out; each unit first rejects its bad input
mutant-units-open:
	mkdir -p $(UNIT_PROOFS)

	$(call unit_proof,column_reader_banks_equal,bug_left_neighbour_kept,failed)
	$(call unit_proof,calibration_lane_pattern,bug_dark_code_kept,failed)

	$(call unit_proof,column_reader_banks_equal,95,proved)
	$(call unit_proof,calibration_lane_pattern,,proved)
