# the project's own checks of the layout: scan chains and clock tree

CHECKS := $(BUILD)/checks
SCAN_NETLIST ?= $(FLOW_BUILD)/place/$(TOP).v
CHECK_SCAN = $(PYTHON) scripts/check_scan.py --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(FLOW_MACROS),--liberty $(MEMORY_TYP_$(macro))) --threads 4

# scan chains traced and shifted in simulation, on a netlist and on two broken copies that must fail
check-scan: place
	$(MAKE) do-check-scan

do-check-scan:
	rm -rf $(CHECKS)/scan && mkdir -p $(CHECKS)/scan
	$(CHECK_SCAN) --netlist $(SCAN_NETLIST) --out $(CHECKS)/scan/$(TOP) | tee $(CHECKS)/scan/report.txt
	for fault in moved-scan-input gate-test-low; do \
	  $(PYTHON) tests/cases/scan_broken_netlist.py --netlist $(SCAN_NETLIST) --fault $$fault --out $(CHECKS)/scan/$$fault/$(TOP).v; \
	  if $(CHECK_SCAN) --netlist $(CHECKS)/scan/$$fault/$(TOP).v --out $(CHECKS)/scan/$$fault > $(CHECKS)/scan/$$fault/report.txt; then \
	    echo "FAIL  the scan check passed the netlist with $$fault"; exit 1; fi; \
	done
	grep "^FAIL  1 flops on no chain" $(CHECKS)/scan/moved-scan-input/report.txt
	grep "^FAIL  chain [0-9]*: .* bits wrong at scan output" $(CHECKS)/scan/gate-test-low/report.txt
	echo "PASS  the scan check fails both broken netlists"

# clock tree at three corners in both modes, and a copy without a leaf buffer that must fail
CLOCK_DB ?= $(FLOW_BUILD)/final/$(TOP).odb
CLOCK_SPEF ?=
CLOCK_LIBS = SLOW_LIBS="$(SC_SLOW_LIB) $(foreach macro,$(FLOW_MACROS),$(MEMORY_SLOW_$(macro)))" \
  TYPICAL_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach macro,$(FLOW_MACROS),$(MEMORY_TYP_$(macro)))" \
  FAST_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach macro,$(FLOW_MACROS),$(MEMORY_FAST_$(macro)))"
CLOCK_RUN = $(CLOCK_LIBS) $(PNR_EXE) -exit -no_init -threads 4

check-clock-tree:
	rm -rf $(CHECKS)/clock_tree && mkdir -p $(CHECKS)/clock_tree
	CLOCK_DB=$(CLOCK_DB) BROKEN_DB=$(CHECKS)/clock_tree/broken.odb $(CLOCK_RUN) tests/cases/clock_buffer_removed.tcl \
	  > $(CHECKS)/clock_tree/broken.log 2>&1
	if CLOCK_DB=$(CHECKS)/clock_tree/broken.odb $(CLOCK_RUN) scripts/check_clock_tree.tcl > $(CHECKS)/clock_tree/broken.txt 2>&1; then \
	  echo "FAIL  the clock tree check passed a tree without a leaf buffer"; exit 1; fi
	grep "^removed clock buffer" $(CHECKS)/clock_tree/broken.log
	grep "^FAIL  .* clock nets with a fanout over" $(CHECKS)/clock_tree/broken.txt
	echo "PASS  the clock tree check fails the tree without a leaf buffer"
	CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) $(CLOCK_RUN) scripts/check_clock_tree.tcl 2>&1 | tee $(CHECKS)/clock_tree/report.txt
