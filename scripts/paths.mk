# worst paths and worst slack by path class, on the final layout and the sign-off run's parasitics

PATHS_DB ?= $(FLOW_BUILD)/final/$(TOP).odb
PATHS_SPEF_DIR ?= $(BUILD)/signoff/$(TOP)/parasitics
PATHS_DIR := $(BUILD)/checks/paths
PATHS_CLASSES ?=
PATHS_SDC ?=
PATHS_HOOK ?= tools/paths_timer.tcl
PATHS_TIMEOUT := 240
# a register's output net, cut from the parasitics in the bad case
PATHS_CUT_NET ?= u_scheduler\.load_previous
PATHS_SLOW_LIBS = $(SC_SLOW_LIB) $(foreach macro,$(FLOW_MACROS),$(MEMORY_SLOW_$(macro)))
PATHS_FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach macro,$(FLOW_MACROS),$(MEMORY_FAST_$(macro)))

# one session: mode, check, corner, libraries
PATHS_SESSION = status=0; \
  PATHS_MODE=$(1) PATHS_CHECK=$(2) PATHS_LIBS="$(4)" PATHS_SPEF=$(PATHS_SPEF_DIR)/$(3).spef PATHS_DB=$(PATHS_DB) \
  PATHS_CLASSES=$(PATHS_CLASSES) PATHS_SDC=$(PATHS_SDC) PATHS_HOOK=$(PATHS_HOOK) PATHS_OUT=$(PATHS_DIR)/$(1)_$(2) \
  timeout $(PATHS_TIMEOUT) $(PNR_EXE) -exit -no_init -threads 2 scripts/path_classes.tcl \
  > $(PATHS_DIR)/$(1)_$(2).log 2>&1 || status=$$?; \
  echo $$status > $(PATHS_DIR)/$(1)_$(2).status

.PHONY: paths do-paths

# the report, then a class table with a missing port, a folder without SPEF and an output delay against a register
# that its clock does not reach, which must all fail
paths:
	$(MAKE) do-paths
	if $(MAKE) do-paths PATHS_DIR=$(PATHS_DIR)/missing_port PATHS_CLASSES=tests/cases/path_classes_missing_port.tcl \
	  > $(PATHS_DIR)/missing_port.txt 2>&1; then \
	  echo "FAIL  the path report passed the class table of tests/cases/path_classes_missing_port.tcl"; exit 1; fi
	tail -1 $(PATHS_DIR)/missing_port/report.txt | grep "^paths: FAIL .*no port matches rs_strobe"
	if $(MAKE) do-paths PATHS_DIR=$(PATHS_DIR)/no_spef PATHS_SPEF_DIR=$(PATHS_DIR)/no_spef/parasitics \
	  > $(PATHS_DIR)/no_spef.txt 2>&1; then \
	  echo "FAIL  the path report passed a layout without parasitics"; exit 1; fi
	tail -1 $(PATHS_DIR)/no_spef/report.txt | grep "^paths: FAIL .*missing file .*slow_1p08V_125C.spef"
	if $(MAKE) do-paths PATHS_DIR=$(PATHS_DIR)/unclocked_reference PATHS_SDC=tests/cases/path_classes_unclocked_reference.sdc \
	  > $(PATHS_DIR)/unclocked_reference.txt 2>&1; then \
	  echo "FAIL  the path report passed the output delay of tests/cases/path_classes_unclocked_reference.sdc"; exit 1; fi
	tail -1 $(PATHS_DIR)/unclocked_reference/report.txt | grep "^paths: FAIL .*no core_clk arrival at the reference pin u_register_port"
	mkdir -p $(PATHS_DIR)/cut_net/parasitics
	cp $(PATHS_SPEF_DIR)/*.spef $(PATHS_DIR)/cut_net/parasitics/
	$(PYTHON) tests/cases/extraction_spef_cut.py --spef $(PATHS_SPEF_DIR)/slow_1p08V_125C.spef \
	  --net '$(PATHS_CUT_NET)' --out $(PATHS_DIR)/cut_net/parasitics/slow_1p08V_125C.spef
	if $(MAKE) do-paths PATHS_DIR=$(PATHS_DIR)/cut_net/report PATHS_SPEF_DIR=$(PATHS_DIR)/cut_net/parasitics \
	  > $(PATHS_DIR)/cut_net.txt 2>&1; then \
	  echo "FAIL  the path report passed parasitics without the net $(PATHS_CUT_NET)"; exit 1; fi
	tail -1 $(PATHS_DIR)/cut_net/report/report.txt | grep "^paths: FAIL .*leaves 1 drivers unannotated"
	echo "PASS  the path report fails a missing port, missing parasitics, an unclocked reference pin and a net without parasitics"
	tail -1 $(PATHS_DIR)/report.txt

do-paths:
	rm -rf $(PATHS_DIR) && mkdir -p $(PATHS_DIR)
	$(call PATHS_SESSION,func,setup,slow_1p08V_125C,$(PATHS_SLOW_LIBS))
	$(call PATHS_SESSION,func,hold,fast_1p32V_m40C,$(PATHS_FAST_LIBS))
	$(call PATHS_SESSION,shift,setup,slow_1p08V_125C,$(PATHS_SLOW_LIBS))
	$(call PATHS_SESSION,shift,hold,fast_1p32V_m40C,$(PATHS_FAST_LIBS))
	$(PYTHON) scripts/path_classes.py --dir $(PATHS_DIR) --top $(TOP) --db $(PATHS_DB) --spef-dir $(PATHS_SPEF_DIR) \
	  --out $(PATHS_DIR)/report.txt
