# proofs behind the multicycle paths from the shared tables to the lanes, on the grade's RTL

GRADE_TABLE_PROOFS := $(GRADE)/table_proofs
GRADE_TABLE_TIMEOUT := 900
GRADE_TABLE_RTL := rtl/reset_sync.sv rtl/control_registers.sv rtl/frame_scheduler.sv rtl/clock_gate.sv

GRADE_TABLE_RTL_table_write_gates := rtl/control_registers.sv rtl/clock_gate.sv
GRADE_TABLE_MODELS_table_write_gates := tests/units/clock_gate_cell.sv
GRADE_TABLE_RTL_table_lane_window := rtl/frame_scheduler.sv
GRADE_TABLE_RTL_table_multicycle := $(GRADE_TABLE_RTL)
GRADE_TABLE_MODELS_table_multicycle := tests/units/clock_gate_cell.sv
GRADE_TABLE_OPTIONS_table_multicycle := --multiclock

# unit, patch (none for the RTL itself), expected result; the runner reads rtl/ inside the grade's source tree, where
# the patches apply
grade_table_proof = (cd $(GRADE_SOURCE)/src && bash $(CURDIR)/scripts/unit_proof.sh --unit $(CURDIR)/tests/units/$(1).sv \
  --work $(abspath $(GRADE_TABLE_PROOFS))/$(1)$(if $(2),_$(2)) $(foreach file,$(GRADE_TABLE_RTL_$(1)),--rtl $(file)) \
  $(foreach file,$(GRADE_TABLE_MODELS_$(1)),--model $(CURDIR)/$(file)) \
  $(if $(2),--patch $(CURDIR)/$(MUTANT_CASES)/$(2).patch) $(GRADE_TABLE_OPTIONS_$(1)) \
  --timeout $(GRADE_TABLE_TIMEOUT) --expect $(3)) 2>&1 | tee $(GRADE_TABLE_PROOFS)/$(1)$(if $(2),_$(2)).log

.PHONY: grade-table-proofs

# lanes running past the frame show only about 75 cycles after reset, deeper than PDR reaches within the time-out with
# both clock phases modelled, so the composed unit is given the late start of frame_busy instead
grade-table-proofs: grade-source
	rm -rf $(GRADE_TABLE_PROOFS) && mkdir -p $(GRADE_TABLE_PROOFS)
	for file in $(GRADE_TABLE_RTL); do \
	  grep -q -x "$(GRADE_SOURCE)/src/$$file" $(GRADE_SOURCE)/files.f || \
	    { echo "FAIL  $$file is not in the grade's file list"; exit 1; }; \
	done

	$(call grade_table_proof,table_write_gates,,proved)
	$(call grade_table_proof,table_write_gates,bug_tables_written_in_frame,failed)

	$(call grade_table_proof,table_lane_window,,proved)
	$(call grade_table_proof,table_lane_window,bug_lanes_after_frame,failed)
	$(call grade_table_proof,table_lane_window,bug_busy_from_lane_start,failed)

	$(call grade_table_proof,table_multicycle,bug_tables_written_in_frame,failed)
	$(call grade_table_proof,table_multicycle,bug_busy_from_lane_start,failed)
	$(call grade_table_proof,table_multicycle,,proved)
	echo "PASS  table words change only in cycles whose lane clock edge is gated off, and each unit rejects its bad inputs"
