# hand-off views: GDS, netlist, LEF, SDC and Liberty for each mode, and SPEF for each corner

VIEWS := $(BUILD)/views
VIEW_LAYOUT ?= $(RELEASE_FILL_FINAL)
VIEW_ODB ?= $(VIEW_LAYOUT).odb
VIEW_DEF ?= $(VIEW_LAYOUT).def
VIEW_GDS ?= $(VIEW_LAYOUT).gds
VIEW_NETLIST ?= $(VIEW_LAYOUT).v
VIEW_OUTLINE ?= $(RELEASE)/flow/outline.json
VIEW_THREADS := 2
VIEW_CONSTRAINTS ?= constraints

# the layout is only built here when the views are taken from one of the project's own final layouts, by default
# release 1.6's
VIEW_LAYOUT_GOAL := $(if $(filter $(RELEASE_FILL_FINAL).odb,$(VIEW_ODB)),release-fill) \
  $(if $(filter $(FLOW_BUILD)/final/$(TOP).odb,$(VIEW_ODB)),final) \
  $(if $(filter $(DARK_FINAL).odb,$(VIEW_ODB)),dark-columns-final) \
  $(if $(filter $(EARLIER_FINAL).odb,$(VIEW_ODB)),earlier-strips-final) \
  $(if $(filter $(SPARE_FINAL).odb,$(VIEW_ODB)),spare-cells-final) \
  $(if $(filter $(FILL_FINAL).odb,$(VIEW_ODB)),fill-final) \
  $(if $(filter $(TICK_FINAL).odb,$(VIEW_ODB)),tick-seen-final)

# libraries by corner
VIEW_CORNERS := slow typ fast
VIEW_LIBS_slow = $(SC_SLOW_LIB) $(foreach macro,$(FLOW_MACROS),$(MEMORY_SLOW_$(macro)))
VIEW_LIBS_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach macro,$(FLOW_MACROS),$(MEMORY_TYP_$(macro)))
VIEW_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach macro,$(FLOW_MACROS),$(MEMORY_FAST_$(macro)))

# parasitics by corner
# The kit sets up one extraction model, the nominal one that the flow and sign-off use. Sign-off scales its
# capacitance for the slow and fast corners, and the Liberty models and port budgets are timed with those three
# files, which are delivered as TOP_CORNER.spef. The kit also holds min, nom and max rules made with open tools,
# left out of its own set-up; they give about 2.6 times the wire capacitance and are not used. Sign-off's
# extraction leaves out the floating fill, so the parasitics and the Liberty models are of the wires without it.
VIEW_PARASITICS ?= $(RELEASE_SIGNOFF)/parasitics
VIEW_SPEF_slow = $(VIEW_PARASITICS)/slow_1p08V_125C.spef
VIEW_SPEF_typ = $(VIEW_PARASITICS)/typ_1p20V_25C.spef
VIEW_SPEF_fast = $(VIEW_PARASITICS)/fast_1p32V_m40C.spef

VIEW_RUN = VIEW_ODB=$(VIEW_ODB) VIEW_DIR=$(VIEWS) VIEW_TOP=$(TOP) CONSTRAINTS_DIR=$(VIEW_CONSTRAINTS) \
  $(foreach corner,$(VIEW_CORNERS),VIEW_LIBS_$(corner)="$(VIEW_LIBS_$(corner))" VIEW_SPEF_$(corner)=$(VIEW_SPEF_$(corner))) \
  $(PNR_EXE) -exit -no_init -threads $(VIEW_THREADS) flow/views.tcl

# abstract against the layout
CHECK_ABSTRACT = $(PYTHON) scripts/check_abstract.py --def $(VIEW_DEF) --outline $(VIEW_OUTLINE) --open-layer TopMetal2

# smallest and largest clock-to-output delay of the output pins, at the lowest slew and load, in files given from
# slow to fast; each corner must be faster than the one before
CLOCK_TO_OUTPUT = awk -v mode=$$mode 'FNR == 1 {file++; name[file] = FILENAME; sub(/.*\//, "", name[file])} /timing\(\)/ {edge = 0} \
  /timing_type : (rising|falling)_edge;/ {edge = 1} \
  edge && /cell_(rise|fall)\(/ {getline; sub(/.*values\("/, ""); value = $$0 + 0; \
    if (!(file in low) || value < low[file]) low[file] = value; if (!(file in high) || value > high[file]) high[file] = value} \
  END {line = ""; failed = (file != 3); \
    for (corner = 1; corner <= file; corner++) { if (!(corner in low)) failed = 1; \
      if (corner > 1 && (low[corner] >= low[corner - 1] || high[corner] >= high[corner - 1])) failed = 1; \
      line = line sprintf(" %s %.3f..%.3f", name[corner], low[corner], high[corner]) } \
    print (failed ? "FAIL" : "PASS") "  clock to output of " mode " in ns:" line; exit failed}'

# pin table against the committed one, and against a layout with one pin moved, which must differ
define PIN_TABLE_CHECK
mkdir -p $(VIEWS)/logs
$(PYTHON) scripts/pin_table.py --def $(VIEW_DEF) --out $(VIEWS)/pins.rst
diff -u doc/pins.rst $(VIEWS)/pins.rst || { echo "FAIL  doc/pins.rst differs from the pins of $(VIEW_DEF)"; exit 1; }
echo "PASS  doc/pins.rst matches the pins of $(VIEW_DEF)"
$(PYTHON) tests/cases/abstract_pin_moved.py --def $(VIEW_DEF) --out $(VIEWS)/logs/pin_moved.def
$(PYTHON) scripts/pin_table.py --def $(VIEWS)/logs/pin_moved.def --out $(VIEWS)/logs/pin_moved.rst
if cmp -s doc/pins.rst $(VIEWS)/logs/pin_moved.rst; then echo "FAIL  the pin table missed the moved pin"; exit 1; fi
echo "PASS  the pin table shows the pin moved by tests/cases/abstract_pin_moved.py"
endef

VIEW_FILES = $(TOP).gds $(TOP).v $(TOP).lef $(TOP)_func.sdc $(TOP)_shift.sdc \
  $(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),$(TOP)_$(mode)_$(corner).lib)) \
  $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).spef)

# the abstract writer closes the keep-out and every layer over the die, so its obstructions are cut back to leave
# the keep-out to the chip's process monitor and TopMetal2, on which the block draws nothing, to the chip's supply.
# Each mode's constraints keep their board driver, less the library that write_sdc names (the slow one), so that
# the driver is taken from the corner being timed. The models are written from a copy without set_driving_cell,
# because the driver's delay would otherwise be added to every arc from the clock ports.
.PHONY: views release-views pin-table pin-table-update

# release 1.5's views, and the 128 MHz grade's beside them
views:
	$(MAKE) release-views
	$(MAKE) grade-views

release-views: $(VIEW_LAYOUT_GOAL)
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)/logs
	for spef in $(foreach corner,$(VIEW_CORNERS),$(VIEW_SPEF_$(corner))); do \
	  test -s $$spef || { echo "views: no sign-off parasitics $$spef"; exit 1; }; \
	  test ! $(VIEW_ODB) -nt $$spef || { echo "views: $$spef is older than $(VIEW_ODB)"; exit 1; }; \
	done

	VIEW_STEP=abstract $(VIEW_RUN) > $(VIEWS)/logs/abstract.log 2>&1
	$(PYTHON) scripts/open_keepout.py --lef $(VIEWS)/$(TOP).abstract.lef --outline $(VIEW_OUTLINE) --open-layer TopMetal2 \
	  --out $(VIEWS)/$(TOP).lef
	mv $(VIEWS)/$(TOP).abstract.lef $(VIEWS)/logs/
	$(CHECK_ABSTRACT) --lef $(VIEWS)/$(TOP).lef | tee $(VIEWS)/logs/check_abstract.txt
	if $(CHECK_ABSTRACT) --lef $(VIEWS)/logs/$(TOP).abstract.lef > $(VIEWS)/logs/check_abstract_closed.txt; then \
	  echo "FAIL  the abstract check passed the abstract with the keep-out closed"; exit 1; fi
	grep "^FAIL  obstruction on TopMetal2" $(VIEWS)/logs/check_abstract_closed.txt
	grep -m1 "^FAIL  obstruction on Metal1 .* enters the keep-out" $(VIEWS)/logs/check_abstract_closed.txt
	$(PYTHON) tests/cases/abstract_pin_moved.py --lef $(VIEWS)/$(TOP).lef --out $(VIEWS)/logs/pin_moved.lef
	if $(CHECK_ABSTRACT) --lef $(VIEWS)/logs/pin_moved.lef > $(VIEWS)/logs/check_abstract_bad.txt; then \
	  echo "FAIL  the abstract check passed the LEF of tests/cases/abstract_pin_moved.py"; exit 1; fi
	grep "^FAIL  pin drv_code\[0\]: LEF Metal3" $(VIEWS)/logs/check_abstract_bad.txt
	echo "PASS  the abstract check fails the LEF with drv_code[0] moved"

	for mode in func shift; do \
	  VIEW_STEP=constraints VIEW_MODE=$$mode VIEW_SDC=$(VIEWS)/logs/$$mode.written.sdc $(VIEW_RUN) > $(VIEWS)/logs/$$mode.log 2>&1; \
	  { echo "# written from $(VIEW_CONSTRAINTS)/$$mode.sdc on the routed layout; the reasons for its exceptions are in constraints/common.sdc"; \
	    sed -e '/^# libraries:/d' -e '/^set_driving_cell/s/ -library [^ ]*//' $(VIEWS)/logs/$$mode.written.sdc; } > $(VIEWS)/$(TOP)_$$mode.sdc; \
	  sed '/^set_driving_cell/d' $(VIEWS)/$(TOP)_$$mode.sdc > $(VIEWS)/logs/$$mode.model.sdc; \
	  for corner in $(VIEW_CORNERS); do \
	    VIEW_STEP=model VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_SDC=$(VIEWS)/logs/$$mode.model.sdc $(VIEW_RUN) \
	      > $(VIEWS)/logs/$${mode}_$$corner.log 2>&1; \
	  done; \
	  $(CLOCK_TO_OUTPUT) $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$${mode}_$(corner).lib); \
	  if $(CLOCK_TO_OUTPUT) $(foreach corner,fast typ slow,$(VIEWS)/$(TOP)_$${mode}_$(corner).lib) > $(VIEWS)/logs/$${mode}_swapped.txt; then \
	    echo "FAIL  the clock-to-output check passed the $$mode models from fast to slow"; exit 1; fi; \
	done
	echo "PASS  the clock-to-output check fails the models from fast to slow"
	grep -H "slack" $(VIEWS)/logs/*_*.log

	$(foreach corner,$(VIEW_CORNERS),cp $(VIEW_SPEF_$(corner)) $(VIEWS)/$(TOP)_$(corner).spef;)
	cp $(VIEW_GDS) $(VIEWS)/$(TOP).gds
	cp $(VIEW_NETLIST) $(VIEWS)/$(TOP).v
	$(PIN_TABLE_CHECK)
	for view in $(VIEW_FILES); do test -s $(VIEWS)/$$view || { echo "views: $$view is missing"; exit 1; }; done
	ls -l $(VIEWS)

pin-table: $(VIEW_LAYOUT_GOAL)
	$(PIN_TABLE_CHECK)

pin-table-update: $(VIEW_LAYOUT_GOAL)
	$(PYTHON) scripts/pin_table.py --def $(VIEW_DEF) --out doc/pins.rst
