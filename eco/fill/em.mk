# electromigration of the supply grid and the signal nets at 125 C, and the dynamic drop estimate, on sign-off's output

EM_SIGNOFF ?= $(BUILD)/signoff/$(TOP)_fill
EM_DEF ?= $(BUILD)/eco/fill/final/$(TOP).def
EM_DIR ?= $(BUILD)/eco/fill/em
EM_LIMITS := eco/fill/em_limits.json
EM_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
EM_POWER = $(EM_DIR)/power

.PHONY: em em-power em-grid em-signal dynamic-drop do-em-power

em: em-grid em-signal dynamic-drop

# power, and each net's load and driver transition, at each corner: one session a corner with that corner's
# parasitics and sign-off's layout, port loads and workload activity, as sign-off's power reads the typical corner.
# The sessions run in OpenROAD itself, as sign-off's power does, so that the activity file is read as sign-off
# reads it (the tools' notes give the reason).
EM_MACRO_LIBS_slow_1p08V_125C = $(foreach macro,$(FLOW_MACROS),$(MEMORY_SLOW_$(macro)))
EM_MACRO_LIBS_typ_1p20V_25C = $(foreach macro,$(FLOW_MACROS),$(MEMORY_TYP_$(macro)))
EM_MACRO_LIBS_fast_1p32V_m40C = $(foreach macro,$(FLOW_MACROS),$(MEMORY_FAST_$(macro)))
EM_SESSION_INPUTS = $(EM_SIGNOFF)/layout/final.odb $(EM_SIGNOFF)/power/ports.sdc $(EM_SIGNOFF)/activity/activity.tcl \
  eco/fill/em_power.tcl

em-power:
	for corner in $(EM_CORNERS); do \
	  $(STAMP) $(EM_POWER)/$$corner.stamp --inputs $(EM_SESSION_INPUTS) $(EM_SIGNOFF)/parasitics/$$corner.spef \
	    --outputs $(EM_POWER)/$$corner/summary.txt $(EM_POWER)/$$corner/nets.tsv $(EM_POWER)/$$corner/instances.tsv \
	    -- $(MAKE) do-em-power EM_CORNER=$$corner; \
	done

do-em-power:
	rm -rf $(EM_POWER)/$(EM_CORNER) && mkdir -p $(EM_POWER)/$(EM_CORNER)
	EM_CORNER=$(EM_CORNER) EM_OUT=$(EM_POWER)/$(EM_CORNER) EM_DB=$(EM_SIGNOFF)/layout/final.odb \
	  EM_CELL_LIB=$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(EM_CORNER).lib EM_MACRO_LIBS="$(EM_MACRO_LIBS_$(EM_CORNER))" \
	  EM_SPEF=$(EM_SIGNOFF)/parasitics/$(EM_CORNER).spef EM_PORTS=$(EM_SIGNOFF)/power/ports.sdc \
	  EM_ACTIVITY=$(EM_SIGNOFF)/activity/activity.tcl \
	  timeout 900 openroad -no_splash -no_init -threads 1 -exit eco/fill/em_power.tcl > $(EM_POWER)/$(EM_CORNER)/run.log 2>&1 \
	  || { tail -5 $(EM_POWER)/$(EM_CORNER)/run.log; exit 1; }
	tail -1 $(EM_POWER)/$(EM_CORNER)/run.log

EM_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(FLOW_MACROS),$(MEMORY_LEF_$(macro)))
EM_SESSIONS = $(foreach corner,$(EM_CORNERS),$(EM_POWER)/$(corner))

# supply grid: sign-off's currents at the highest-power corner and the peak frame rate
EM_GRID = timeout 900 $(PYTHON) eco/fill/em_grid.py --def $(EM_DEF) --ir $(EM_SIGNOFF)/ir $(foreach lef,$(EM_LEFS),--lef $(lef)) \
  --limits $(EM_LIMITS) $(foreach session,$(EM_SESSIONS),--power $(session)/summary.txt)
EM_HOT_SEGMENT = $(EM_DIR)/grid/hot_segment

# the raised segment lies between its 125 C and 105 C limits, so it fails only on the derated limit
em-grid: em-power
	rm -rf $(EM_DIR)/grid && mkdir -p $(EM_HOT_SEGMENT)
	$(PYTHON) tests/cases/em_grid_hot_segment.py --current $(EM_SIGNOFF)/ir/VDD.current.csv --layer Metal1 \
	  --amperes 1.5e-4 --out $(EM_HOT_SEGMENT)/VDD.current.csv | tee $(EM_HOT_SEGMENT)/copy.log
	if $(EM_GRID) --current VDD=$(EM_HOT_SEGMENT)/VDD.current.csv --report $(EM_HOT_SEGMENT)/report.txt \
	  > $(EM_HOT_SEGMENT)/run.log 2>&1; then echo "FAIL  the grid check passed a current file with a raised segment"; exit 1; fi
	place=$$(sed -n 's/^raised Metal1 segment at \(([0-9., ]*)\) .*/\1/p' $(EM_HOT_SEGMENT)/copy.log); test -n "$$place"; \
	grep -F "FAIL  VDD Metal1 " $(EM_HOT_SEGMENT)/report.txt | grep -F "at $$place" | grep " at 125 C (0\.[0-9]* of .* at 105 C"
	grep "^em_grid: FAIL  1 segments or vias over their limits at 125 C" $(EM_HOT_SEGMENT)/report.txt
	echo "PASS  the grid check fails the current file with a Metal1 segment over its 125 C limit and under its 105 C one"

	$(EM_GRID) --report $(EM_DIR)/grid/report.txt

# signal and clock nets: average current at the driver's first segment and via
# each net's capacitance with the fill's bound from the fill-aware timing check, which make signoff-fill runs first
EM_FILL_BOUND ?= $(FILL_TIMING_DIR)/bound/bounds.tsv
EM_SIGNAL = timeout 900 $(PYTHON) eco/fill/em_signal.py --def $(EM_DEF) --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
  $(foreach lef,$(EM_LEFS),--lef $(lef)) --spef $(EM_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
  $(foreach session,$(EM_SESSIONS),--session $(session)/nets.tsv) --fast-session $(EM_POWER)/fast_1p32V_m40C/nets.tsv \
  --limits $(EM_LIMITS) --fill-bound $(EM_FILL_BOUND)
EM_HOT_NET = $(EM_DIR)/signal/hot_net

# three times its rate puts release 1.4's clknet_0_core_clk between its 125 C and 105 C limits; a layout whose root
# net draws less sets a higher factor
EM_HOT_FACTOR ?= 3
em-signal: em-power
	rm -rf $(EM_DIR)/signal && mkdir -p $(EM_HOT_NET)
	$(PYTHON) tests/cases/em_signal_hot_net.py --activity $(EM_SIGNOFF)/activity/activity.tcl --pin clkbuf_0_core_clk/X \
	  --factor $(EM_HOT_FACTOR) --out $(EM_HOT_NET)/activity.tcl | tee $(EM_HOT_NET)/copy.log
	if $(EM_SIGNAL) --activity $(EM_HOT_NET)/activity.tcl --report $(EM_HOT_NET)/report.txt > $(EM_HOT_NET)/run.log 2>&1; then \
	  echo "FAIL  the signal check passed an activity with a raised clock rate"; exit 1; fi
	grep "^FAIL  clock net clknet_0_core_clk: .* at 125 C (0\.[0-9]* of .* at 105 C)" $(EM_HOT_NET)/report.txt
	grep "^em_signal: FAIL  1 nets over their limits at 125 C" $(EM_HOT_NET)/report.txt
	echo "PASS  the signal check fails clknet_0_core_clk at $(EM_HOT_FACTOR) times its rate, over its 125 C limit and under its 105 C one"

	$(EM_SIGNAL) --activity $(EM_SIGNOFF)/activity/activity.tcl --report $(EM_DIR)/signal/report.txt

# dynamic drop, first order, and a layout without decap cells that it must refuse
DYNAMIC_DROP = timeout 600 $(PYTHON) eco/fill/dynamic_drop.py $(foreach session,$(EM_SESSIONS),--session $(session)) \
  --ir $(EM_SIGNOFF)/ir --gds $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds --process $(EM_LIMITS) \
  --constraints $(EM_SIGNOFF)/power/mode.sdc
EM_NO_DECAPS = $(EM_DIR)/drop/no_decaps

dynamic-drop: em-power
	rm -rf $(EM_DIR)/drop && mkdir -p $(EM_NO_DECAPS)
	$(PYTHON) tests/cases/em_drop_no_decaps.py --def $(EM_DEF) --out $(EM_NO_DECAPS)/$(TOP).def | tee $(EM_NO_DECAPS)/copy.log
	if $(DYNAMIC_DROP) --def $(EM_NO_DECAPS)/$(TOP).def --report $(EM_NO_DECAPS)/report.txt > $(EM_NO_DECAPS)/run.log 2>&1; then \
	  echo "FAIL  the drop estimate ran on a layout without decap cells"; exit 1; fi
	grep "^dynamic_drop: FAIL  .*: no decap cells" $(EM_NO_DECAPS)/run.log
	echo "PASS  the drop estimate refuses the layout without decap cells"

	$(DYNAMIC_DROP) --def $(EM_DEF) --report $(EM_DIR)/drop/report.txt
