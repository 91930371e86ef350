# wire capacitance of the kit's own extraction rules against the platform's, and the final layout timed on them

EXTRACTION_DIR ?= $(BUILD)/checks/extraction
EXTRACTION_TIMEOUT := 900
KIT_RULES_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
PLATFORM_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
EXTRACTION_TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef

# sign-off scales the nominal rules' capacitance by these at the slow and the fast corner
SLOW_CAPACITANCE_SCALE := 1.12
FAST_CAPACITANCE_SCALE := 0.88

# one extraction session: rules file, SPEF, then the layout as EXTRACTION_DB or EXTRACTION_DEF
EXTRACT = timeout $(EXTRACTION_TIMEOUT) $(PNR_EXE) -exit -no_init -threads 2 scripts/extraction_spef.tcl

.PHONY: extraction-basis extraction-corners do-extraction-corners

# test wires on every routing layer under the platform's nominal rules and the kit's min, nom and max rules
BASIS_DIR = $(EXTRACTION_DIR)/basis
BASIS_RULES = platform=$(PLATFORM_RULES) min=$(KIT_RULES_DIR)/ihp-sg13g2.min.magic.rules \
  nom=$(KIT_RULES_DIR)/ihp-sg13g2.nom.magic.rules max=$(KIT_RULES_DIR)/ihp-sg13g2.max.magic.rules
BASIS_TABLE = $(PYTHON) scripts/extraction_basis.py --wires $(BASIS_DIR)/wires.txt \
  --slow-scale $(SLOW_CAPACITANCE_SCALE) --fast-scale $(FAST_CAPACITANCE_SCALE)

extraction-basis:
	rm -rf $(BASIS_DIR) && mkdir -p $(BASIS_DIR)/bad
	$(PYTHON) scripts/extraction_wires.py --tech-lef $(EXTRACTION_TECH_LEF) --def $(BASIS_DIR)/wires.def --table $(BASIS_DIR)/wires.txt
	for entry in $(BASIS_RULES); do \
	  basis=$${entry%%=*}; \
	  EXTRACTION_RULES=$${entry#*=} EXTRACTION_SPEF=$(BASIS_DIR)/$$basis.spef EXTRACTION_LEF=$(EXTRACTION_TECH_LEF) \
	    EXTRACTION_DEF=$(BASIS_DIR)/wires.def $(EXTRACT) > $(BASIS_DIR)/$$basis.log 2>&1 \
	    || { tail -3 $(BASIS_DIR)/$$basis.log; exit 1; }; \
	done
	$(BASIS_TABLE) $(foreach basis,platform min nom max,--spef $(basis) $(BASIS_DIR)/$(basis).spef) \
	  > $(BASIS_DIR)/report.txt

	# a rules file that is not there, and parasitics without one of the test wires, which must both fail
	if EXTRACTION_RULES=$(BASIS_DIR)/bad/absent.rules EXTRACTION_SPEF=$(BASIS_DIR)/bad/absent.spef \
	  EXTRACTION_LEF=$(EXTRACTION_TECH_LEF) EXTRACTION_DEF=$(BASIS_DIR)/wires.def $(EXTRACT) > $(BASIS_DIR)/bad/absent.log 2>&1; then \
	  echo "FAIL  the extraction ran without its rules file"; exit 1; fi
	grep "^extraction: FAIL  missing file .*absent.rules" $(BASIS_DIR)/bad/absent.log
	$(PYTHON) tests/cases/extraction_spef_cut.py --spef $(BASIS_DIR)/platform.spef --net metal3_between \
	  --out $(BASIS_DIR)/bad/platform.spef
	if $(BASIS_TABLE) $(foreach basis,min nom max,--spef $(basis) $(BASIS_DIR)/$(basis).spef) \
	  --spef platform $(BASIS_DIR)/bad/platform.spef > $(BASIS_DIR)/bad/report.txt; then \
	  echo "FAIL  the table passed parasitics without metal3_between"; exit 1; fi
	grep "^extraction_basis: FAIL  no parasitics for metal3_between" $(BASIS_DIR)/bad/report.txt
	echo "PASS  the basis fails a missing rules file and a missing test wire"
	cat $(BASIS_DIR)/report.txt

# the final layout on the kit's max rules at the slow corner and min rules at the fast corner, beside the sign-off
# run's parasitics, each mode and corner in a session of its own so that no corner's latencies reach another
EXTRACTION_DB ?= $(FLOW_BUILD)/final/$(TOP).odb
EXTRACTION_SPEF_DIR ?= $(BUILD)/signoff/$(TOP)/parasitics
CORNERS_DIR = $(EXTRACTION_DIR)/corners
CLOCK_SLEW_LIMIT := 0.150
CORNERS_SLOW_LIBS = $(SC_SLOW_LIB) $(foreach macro,$(FLOW_MACROS),$(MEMORY_SLOW_$(macro)))
CORNERS_FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach macro,$(FLOW_MACROS),$(MEMORY_FAST_$(macro)))

# one session: folder, mode, corner, parasitics, libraries
CORNERS_SESSION = status=0; \
  CORNERS_MODE=$(2) CORNERS_CORNER=$(3) CORNERS_SPEF=$(4) CORNERS_LIBS="$(5)" CORNERS_DB=$(EXTRACTION_DB) \
  CORNERS_OUT=$(1)/$(2)_$(3) timeout $(EXTRACTION_TIMEOUT) $(PNR_EXE) -exit -no_init -threads 2 scripts/extraction_corners.tcl \
  > $(1)/$(2)_$(3).log 2>&1 || status=$$?; \
  echo $$status > $(1)/$(2)_$(3).status

CORNERS_TABLE = $(PYTHON) scripts/extraction_corners.py --dir $(CORNERS_DIR) --slew-limit $(CLOCK_SLEW_LIMIT) \
  --basis signoff "sign-off, nominal x1.12 / x0.88" --basis kit "kit max (slow) / min (fast) rules" \
  --spef "sign-off slow, nominal x1.12" $(EXTRACTION_SPEF_DIR)/slow_1p08V_125C.spef --spef "kit max" $(CORNERS_DIR)/max.spef \
  --spef "sign-off fast, nominal x0.88" $(EXTRACTION_SPEF_DIR)/fast_1p32V_m40C.spef --spef "kit min" $(CORNERS_DIR)/min.spef

extraction-corners:
	$(MAKE) do-extraction-corners
	$(CORNERS_TABLE) > $(CORNERS_DIR)/report.txt

	# a corner without its parasitics, and parasitics without one net, which must both fail
	mkdir -p $(CORNERS_DIR)/bad
	$(call CORNERS_SESSION,$(CORNERS_DIR)/bad,func,slow,$(CORNERS_DIR)/bad/absent.spef,$(CORNERS_SLOW_LIBS))
	test "$$(cat $(CORNERS_DIR)/bad/func_slow.status)" != 0 || { echo "FAIL  the session timed without parasitics"; exit 1; }
	grep "^extraction_corners: FAIL  missing file .*absent.spef" $(CORNERS_DIR)/bad/func_slow.log
	$(PYTHON) tests/cases/extraction_spef_cut.py --spef $(CORNERS_DIR)/max.spef --net core_rst_n \
	  --out $(CORNERS_DIR)/bad/max.spef
	$(call CORNERS_SESSION,$(CORNERS_DIR)/bad,shift,slow,$(CORNERS_DIR)/bad/max.spef,$(CORNERS_SLOW_LIBS))
	test "$$(cat $(CORNERS_DIR)/bad/shift_slow.status)" != 0 || { echo "FAIL  the session passed parasitics without core_rst_n"; exit 1; }
	grep "^extraction_corners: FAIL  nets without parasitics" $(CORNERS_DIR)/bad/shift_slow.log

	# a session report cut short, which the table must not read
	mkdir -p $(CORNERS_DIR)/bad/cut && cp -r $(CORNERS_DIR)/signoff $(CORNERS_DIR)/kit $(CORNERS_DIR)/bad/cut/
	head -c 60 $(CORNERS_DIR)/signoff/func_fast.txt > $(CORNERS_DIR)/bad/cut/signoff/func_fast.txt
	if $(CORNERS_TABLE) --dir $(CORNERS_DIR)/bad/cut > $(CORNERS_DIR)/bad/cut.txt; then \
	  echo "FAIL  the table read a cut session report"; exit 1; fi
	grep "^extraction_corners: FAIL  .*func_fast.txt is cut short" $(CORNERS_DIR)/bad/cut.txt
	echo "PASS  the corners fail without parasitics, on a missing net and on a cut report"
	cat $(CORNERS_DIR)/report.txt

do-extraction-corners:
	rm -rf $(CORNERS_DIR) && mkdir -p $(CORNERS_DIR)/signoff $(CORNERS_DIR)/kit
	for rules in max min; do \
	  EXTRACTION_RULES=$(KIT_RULES_DIR)/ihp-sg13g2.$$rules.magic.rules EXTRACTION_SPEF=$(CORNERS_DIR)/$$rules.spef \
	    EXTRACTION_DB=$(EXTRACTION_DB) $(EXTRACT) > $(CORNERS_DIR)/$$rules.log 2>&1 || { tail -3 $(CORNERS_DIR)/$$rules.log; exit 1; }; \
	done
	$(call CORNERS_SESSION,$(CORNERS_DIR)/signoff,func,slow,$(EXTRACTION_SPEF_DIR)/slow_1p08V_125C.spef,$(CORNERS_SLOW_LIBS))
	$(call CORNERS_SESSION,$(CORNERS_DIR)/signoff,func,fast,$(EXTRACTION_SPEF_DIR)/fast_1p32V_m40C.spef,$(CORNERS_FAST_LIBS))
	$(call CORNERS_SESSION,$(CORNERS_DIR)/signoff,shift,slow,$(EXTRACTION_SPEF_DIR)/slow_1p08V_125C.spef,$(CORNERS_SLOW_LIBS))
	$(call CORNERS_SESSION,$(CORNERS_DIR)/signoff,shift,fast,$(EXTRACTION_SPEF_DIR)/fast_1p32V_m40C.spef,$(CORNERS_FAST_LIBS))
	$(call CORNERS_SESSION,$(CORNERS_DIR)/kit,func,slow,$(CORNERS_DIR)/max.spef,$(CORNERS_SLOW_LIBS))
	$(call CORNERS_SESSION,$(CORNERS_DIR)/kit,func,fast,$(CORNERS_DIR)/min.spef,$(CORNERS_FAST_LIBS))
	$(call CORNERS_SESSION,$(CORNERS_DIR)/kit,shift,slow,$(CORNERS_DIR)/max.spef,$(CORNERS_SLOW_LIBS))
	$(call CORNERS_SESSION,$(CORNERS_DIR)/kit,shift,fast,$(CORNERS_DIR)/min.spef,$(CORNERS_FAST_LIBS))
