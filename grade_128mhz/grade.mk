# release 2.0: the 128 MHz grade, a new implementation of release 1.6's function on its outline and pins

GRADE := $(BUILD)/grade_128mhz
GRADE_SOURCE := $(GRADE)/source
GRADE_SYNTH := $(GRADE)/flow/synth/$(TOP).v
GRADE_FILL_FINAL := $(GRADE)/fill/final/$(TOP)
GRADE_SETTINGS = IMPL=$(GRADE) FLOW_BUILD=$(GRADE)/flow IMPL_PERIOD=7.8125 IMPL_BASE_GOAL=release-source IMPL_BASE=$(RELEASE_SOURCE)/src \
  IMPL_PATCHES="$(sort $(wildcard grade_128mhz/*.patch))" IMPL_CONSTRAINTS_DIR=constraints/grade_128mhz \
  IMPL_FLOW_SDC=constraints/grade_128mhz/flow.sdc IMPL_PLACE_SDC=constraints/grade_128mhz/place.sdc \
  IMPL_SIGNOFF_CONFIG=signoff/$(TOP)_128mhz.toml IMPL_DENSITY_CONFIG=signoff/$(TOP)_128mhz_density.toml \
  IMPL_FILL_TOLERANCE=0.008 IMPL_EM_HOT_FACTOR=10 \
  IMPL_VIEWS=$(BUILD)/views_128mhz IMPL_MORE_CHECKS="grade-table-proofs grade-changes"

# The check's timing without the fill bound must agree with sign-off's to 8 ps here, since the worst func setup path
# at the fast corner ends at a bank's A_MEN, where the two timers take the memories' slew thresholds apart by up to
# 7.8 ps (run paths-1). The grade's clock root draws about 0.15 of its 125 C limit, so the electromigration check's
# failing case raises the root's rate ten times.
GRADE_GOALS := source synth place cts route final parasitics classes fill spares-check signoff-density timing em \
  config xprop views density macro-pins gain-pins
.PHONY: $(addprefix grade-,$(GRADE_GOALS)) signoff-grade

$(addprefix grade-,$(GRADE_GOALS)):
	$(MAKE) $(patsubst grade-%,impl-%,$@) $(GRADE_SETTINGS)

signoff-grade:
	$(MAKE) impl-signoff $(GRADE_SETTINGS)

# release 1.6's RTL, synthesised at 8.68 ns, against the grade's synthesis at its own period, register by register;
# every register is kept, so no compare point may differ
GRADE_CHANGES := $(GRADE)/changes

.PHONY: grade-changes do-grade-changes

grade-changes: grade-synth release-synth
	$(STAMP) $(GRADE_CHANGES)/changes.stamp --inputs $(RELEASE_SYNTH) $(GRADE_SYNTH) tools/changed_points.sh \
	  --outputs $(GRADE_CHANGES)/points.txt -- $(MAKE) do-grade-changes

do-grade-changes:
	rm -rf $(GRADE_CHANGES) && mkdir -p $(GRADE_CHANGES)
	$(CHANGED_RUN) $(RELEASE_SYNTH) $(GRADE_SYNTH) $(GRADE_CHANGES)/work $(GRADE_CHANGES)/points.txt $(TICK_LIBS)
	test ! -s $(GRADE_CHANGES)/points.txt || { echo "FAIL  registers differ from release 1.6:"; cat $(GRADE_CHANGES)/points.txt; exit 1; }
	echo "PASS  every register of the grade's netlist equals release 1.6's"
