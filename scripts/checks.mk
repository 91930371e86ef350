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

# clock tree on the extracted parasitics at three corners in both modes, and three broken inputs that must fail
CLOCK_DB ?= $(FLOW_BUILD)/final/$(TOP).odb
CLOCK_SPEF_DIR ?= $(BUILD)/signoff/$(TOP)/parasitics
CLOCK_SPEFS = CLOCK_SPEF_SLOW=$(CLOCK_SPEF_DIR)/slow_1p08V_125C.spef CLOCK_SPEF_TYPICAL=$(CLOCK_SPEF_DIR)/typ_1p20V_25C.spef \
  CLOCK_SPEF_FAST=$(CLOCK_SPEF_DIR)/fast_1p32V_m40C.spef
CLOCK_LIBS = SLOW_LIBS="$(SC_SLOW_LIB) $(foreach macro,$(FLOW_MACROS),$(MEMORY_SLOW_$(macro)))" \
  TYPICAL_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach macro,$(FLOW_MACROS),$(MEMORY_TYP_$(macro)))" \
  FAST_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach macro,$(FLOW_MACROS),$(MEMORY_FAST_$(macro)))"
CLOCK_RUN = $(CLOCK_LIBS) timeout 600 $(PNR_EXE) -exit -no_init -threads 2
CLOCK_CHECK = $(CLOCK_RUN) scripts/check_clock_tree.tcl
CLOCK_CASES := $(CHECKS)/clock_tree/cases

check-clock-tree:
	rm -rf $(CHECKS)/clock_tree && mkdir -p $(CLOCK_CASES)/downsized $(CLOCK_CASES)/removed $(CLOCK_CASES)/unannotated

	CLOCK_DB=$(CLOCK_DB) DOWNSIZED_DB=$(CLOCK_CASES)/downsized/$(TOP).odb $(CLOCK_RUN) tests/cases/clock_buffer_downsized.tcl \
	  > $(CLOCK_CASES)/downsized/copy.log 2>&1
	if CLOCK_DB=$(CLOCK_CASES)/downsized/$(TOP).odb CLOCK_REPORT=$(CLOCK_CASES)/downsized/report.txt $(CLOCK_SPEFS) $(CLOCK_CHECK) \
	  > $(CLOCK_CASES)/downsized/run.log 2>&1; then echo "FAIL  the clock tree check passed a tree with a downsized leaf buffer"; exit 1; fi
	buffer=$$(sed -n 's/^downsized clock buffer \([^ ]*\) .*/\1/p' $(CLOCK_CASES)/downsized/copy.log); test -n "$$buffer"; \
	grep "^FAIL  core_clk [a-z]* [a-z]*: [0-9]* clock pins over" $(CLOCK_CASES)/downsized/report.txt; \
	grep -m 3 -F "$$buffer (sg13g2_buf_1)" $(CLOCK_CASES)/downsized/report.txt
	echo "PASS  the clock tree check fails the tree with a downsized leaf buffer on slew"

	CLOCK_DB=$(CLOCK_DB) BROKEN_DB=$(CLOCK_CASES)/removed/$(TOP).odb $(CLOCK_RUN) tests/cases/clock_buffer_removed.tcl \
	  > $(CLOCK_CASES)/removed/copy.log 2>&1
	if CLOCK_DB=$(CLOCK_CASES)/removed/$(TOP).odb CLOCK_REPORT=$(CLOCK_CASES)/removed/report.txt $(CLOCK_SPEFS) $(CLOCK_CHECK) \
	  > $(CLOCK_CASES)/removed/run.log 2>&1; then echo "FAIL  the clock tree check passed a tree without a leaf buffer"; exit 1; fi
	grep "^removed clock buffer" $(CLOCK_CASES)/removed/copy.log
	grep "^FAIL  func: core_clk has 1 clock nets with a fanout over 8" $(CLOCK_CASES)/removed/report.txt
	echo "PASS  the clock tree check fails the tree without a leaf buffer on fanout"

	$(PYTHON) tests/cases/clock_net_unannotated.py --spef $(CLOCK_SPEF_DIR)/typ_1p20V_25C.spef \
	  --out $(CLOCK_CASES)/unannotated/typ_1p20V_25C.spef > $(CLOCK_CASES)/unannotated/copy.log
	if CLOCK_DB=$(CLOCK_DB) CLOCK_REPORT=$(CLOCK_CASES)/unannotated/report.txt $(CLOCK_SPEFS) \
	  CLOCK_SPEF_TYPICAL=$(CLOCK_CASES)/unannotated/typ_1p20V_25C.spef $(CLOCK_CHECK) > $(CLOCK_CASES)/unannotated/run.log 2>&1; then \
	  echo "FAIL  the clock tree check passed parasitics without a clock net"; exit 1; fi
	net=$$(sed -n 's/^dropped clock net \([^ ]*\) .*/\1/p' $(CLOCK_CASES)/unannotated/copy.log); test -n "$$net"; \
	grep "^FAIL  func_typical: 1 clock nets have no parasitics" $(CLOCK_CASES)/unannotated/report.txt; \
	grep -x "  func_typical no parasitics: $$net" $(CLOCK_CASES)/unannotated/report.txt
	echo "PASS  the clock tree check fails parasitics without a clock net"

	status=0; CLOCK_DB=$(CLOCK_DB) CLOCK_REPORT=$(CHECKS)/clock_tree/report.txt $(CLOCK_SPEFS) $(CLOCK_CHECK) \
	  > $(CHECKS)/clock_tree/run.log 2>&1 || status=$$?; \
	cat $(CHECKS)/clock_tree/report.txt; \
	test $$status -eq 0 && test "$$(tail -1 $(CHECKS)/clock_tree/report.txt)" = "check_clock_tree: PASS"
