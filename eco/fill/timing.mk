# release 1.4: net classes for the fill's keep-aways, and the layout timed with each net's fill bound

FILL_TIMING_TIMEOUT := 600
FILL_TIMING_SLOW_LIBS = $(SC_SLOW_LIB) $(foreach macro,$(FLOW_MACROS),$(MEMORY_SLOW_$(macro)))
FILL_TIMING_FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(FLOW_MACROS),$(MEMORY_FAST_$(macro)))
FILL_RULES ?= eco/fill/rules.json
FILL_CLOCK_LIMIT := 0.150
# agreement with sign-off's slack figures without the bound
FILL_TIMING_TOLERANCE ?= 0.005

# net classes, from the layout that the fill goes into: release 1.3 and its sign-off parasitics at the slow corner
# Clock nets over the transition margin with the bound move to the trunk class, and the nets of every worst path under
# the setup margin with the bound move to the critical class, round by round until none is left. A round takes about
# 8 s with the two modes side by side.
FILL_CLASSES_DIR := $(BUILD)/eco/fill/classes
FILL_CLASSES := $(FILL_CLASSES_DIR)/classes.txt
FILL_CLASSES_DB ?= $(BUILD)/eco/spare_cells/final/$(TOP).odb
FILL_CLASSES_DEF ?= $(BUILD)/eco/spare_cells/final/$(TOP).def
FILL_CLASSES_PARASITICS := $(BUILD)/eco/fill/start_parasitics
FILL_CLASSES_SPEF ?= $(FILL_CLASSES_PARASITICS)/parasitics/slow_1p08V_125C.spef
FILL_CRITICAL_MARGIN := 0.030
FILL_CLASSES_CLOCK_LIMIT := 0.148
FILL_CLASSES_OPTIONS :=

.PHONY: fill-classes do-fill-classes fill-classes-parasitics do-fill-classes-parasitics fill-timing do-fill-timing \
  fill-timing-bad

# release 1.3's parasitics as sign-off extracts them, in a folder of their own, so that the classes do not wait for
# release 1.3's whole sign-off run
fill-classes-parasitics: spare-cells-final
	$(STAMP) $(BUILD)/eco/fill/start_parasitics.stamp --inputs $(SPARE_FINAL).def $(SPARE_SIGNOFF_CONFIG) \
	  --outputs $(FILL_CLASSES_SPEF) -- $(MAKE) do-fill-classes-parasitics

do-fill-classes-parasitics:
	signoff run $(SPARE_SIGNOFF_CONFIG) --only parasitics --out $(FILL_CLASSES_PARASITICS) -j $(THREADS)
	test -s $(FILL_CLASSES_SPEF)

fill-classes: fill-classes-parasitics
	$(STAMP) $(BUILD)/eco/fill/classes.stamp --inputs $(FILL_CLASSES_DB) $(FILL_CLASSES_DEF) $(FILL_CLASSES_SPEF) \
	  $(FILL_RULES) eco/fill/net_classes.py eco/fill/net_classes.tcl eco/fill/fill_bound.py tools/paths_timer.tcl \
	  --outputs $(FILL_CLASSES) -- $(MAKE) do-fill-classes

do-fill-classes:
	rm -rf $(FILL_CLASSES_DIR) && mkdir -p $(FILL_CLASSES_DIR)
	$(PYTHON) eco/fill/net_classes.py --def $(FILL_CLASSES_DEF) --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	  --db $(FILL_CLASSES_DB) --spef $(FILL_CLASSES_SPEF) --libs $(FILL_TIMING_SLOW_LIBS) --rules $(FILL_RULES) \
	  --margin $(FILL_CRITICAL_MARGIN) --clock-limit $(FILL_CLASSES_CLOCK_LIMIT) --pnr $(PNR_EXE) --threads 2 \
	  --timeout $(FILL_TIMING_TIMEOUT) --hook tools/paths_timer.tcl --out $(FILL_CLASSES_DIR) $(FILL_CLASSES_OPTIONS) \
  > $(FILL_CLASSES_DIR)/rounds.log \
	  || { tail -3 $(FILL_CLASSES_DIR)/rounds.log; exit 1; }
	grep "^round [0-9]*: [0-9]* trunk\|PASS\|OPEN" $(FILL_CLASSES_DIR)/rounds.log
	test -s $(FILL_CLASSES)

# the fill-aware timing check, on release 1.4 and its sign-off run unless told otherwise
FILL_TIMING_DIR ?= $(BUILD)/eco/fill/timing/layout
FILL_TIMING_DB ?= $(BUILD)/eco/fill/final/$(TOP).odb
FILL_TIMING_DEF ?= $(BUILD)/eco/fill/final/$(TOP).def
FILL_TIMING_SPEF_DIR ?= $(BUILD)/signoff/$(TOP)_fill/parasitics
FILL_TIMING_SIGNOFF_REPORT ?= $(BUILD)/signoff/$(TOP)_fill/report.json
FILL_TIMING_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# one session: mode, corner, libraries
FILL_TIMING_SESSION = status=0; \
  FILL_TIMING_MODE=$(1) FILL_TIMING_CORNER=$(2) FILL_TIMING_LIBS="$(3)" FILL_TIMING_DB=$(FILL_TIMING_DB) \
  FILL_TIMING_SPEF=$(FILL_TIMING_SPEF_DIR)/$(2).spef FILL_TIMING_BOUNDED=$(FILL_TIMING_DIR)/bounded/$(2).spef \
  FILL_TIMING_HOOK=tools/paths_timer.tcl FILL_TIMING_CLOCK_LIMIT=$(FILL_CLOCK_LIMIT) FILL_TIMING_OUT=$(FILL_TIMING_DIR)/$(1)_$(2) \
  timeout $(FILL_TIMING_TIMEOUT) $(PNR_EXE) -exit -no_init -threads 2 eco/fill/fill_timing.tcl \
  > $(FILL_TIMING_DIR)/$(1)_$(2).log 2>&1 || status=$$?; \
  echo $$status > $(FILL_TIMING_DIR)/$(1)_$(2).status

# the table of the sessions in a folder, timed with a rules file
FILL_TIMING_TABLE = $(PYTHON) eco/fill/fill_timing.py --dir $(1) --bounded-dir $(1)/bounded --rules $(2) \
  --db $(FILL_TIMING_DB) --spef-dir $(FILL_TIMING_SPEF_DIR) --classes $(FILL_CLASSES) --limit $(FILL_CLOCK_LIMIT) \
  --signoff-report $(FILL_TIMING_SIGNOFF_REPORT) --tolerance $(FILL_TIMING_TOLERANCE) --out $(1)/report.txt

fill-timing:
	$(MAKE) do-fill-timing
	tail -1 $(FILL_TIMING_DIR)/report.txt

do-fill-timing:
	rm -rf $(FILL_TIMING_DIR) && mkdir -p $(FILL_TIMING_DIR)/bounded
	test -s $(FILL_CLASSES) || { echo "FAIL  no net classes in $(FILL_CLASSES)"; exit 1; }
	$(PYTHON) eco/fill/fill_bound.py --def $(FILL_TIMING_DEF) --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	  --rules $(FILL_RULES) --classes $(FILL_CLASSES) --out $(FILL_TIMING_DIR)/bound \
	  $(foreach corner,$(FILL_TIMING_CORNERS),--spef $(FILL_TIMING_SPEF_DIR)/$(corner).spef $(FILL_TIMING_DIR)/bounded/$(corner).spef) \
	  > $(FILL_TIMING_DIR)/bound.log || { tail -1 $(FILL_TIMING_DIR)/bound.log; exit 1; }
	$(call FILL_TIMING_SESSION,func,slow_1p08V_125C,$(FILL_TIMING_SLOW_LIBS))
	$(call FILL_TIMING_SESSION,func,fast_1p32V_m40C,$(FILL_TIMING_FAST_LIBS))
	$(call FILL_TIMING_SESSION,shift,slow_1p08V_125C,$(FILL_TIMING_SLOW_LIBS))
	$(call FILL_TIMING_SESSION,shift,fast_1p32V_m40C,$(FILL_TIMING_FAST_LIBS))
	$(call FILL_TIMING_TABLE,$(FILL_TIMING_DIR),$(FILL_RULES))

# the clock class filled at the kit's minimum, and a session table cut short, which must both fail
FILL_TIMING_BAD := $(BUILD)/eco/fill/timing/bad

fill-timing-bad:
	rm -rf $(FILL_TIMING_BAD) && mkdir -p $(FILL_TIMING_BAD)
	$(PYTHON) tests/cases/fill_timing_clock_minimum.py --rules $(FILL_RULES) --out $(FILL_TIMING_BAD)/rules.json
	if $(MAKE) do-fill-timing FILL_RULES=$(FILL_TIMING_BAD)/rules.json FILL_TIMING_DIR=$(FILL_TIMING_BAD)/clock_minimum \
	  > $(FILL_TIMING_BAD)/clock_minimum.txt 2>&1; then \
	  echo "FAIL  the check passed the clock nets filled at the kit's minimum keep-away"; exit 1; fi
	grep "^FAIL  core_clk func slow_1p08V_125C: [0-9]* clock pins over 150 ps" $(FILL_TIMING_BAD)/clock_minimum/report.txt
	echo "PASS  the check fails the clock nets filled at the kit's minimum keep-away on clock transition"
	cp -r $(FILL_TIMING_BAD)/clock_minimum $(FILL_TIMING_BAD)/cut
	head -c 200 $(FILL_TIMING_BAD)/clock_minimum/shift_fast_1p32V_m40C.tsv > $(FILL_TIMING_BAD)/cut/shift_fast_1p32V_m40C.tsv
	if $(call FILL_TIMING_TABLE,$(FILL_TIMING_BAD)/cut,$(FILL_TIMING_BAD)/rules.json) > $(FILL_TIMING_BAD)/cut.txt; then \
	  echo "FAIL  the table read a session table cut short"; exit 1; fi
	grep "^FAIL  shift fast_1p32V_m40C: .*shift_fast_1p32V_m40C.tsv" $(FILL_TIMING_BAD)/cut/report.txt
	echo "PASS  the table fails a session table cut short"
