# spare clusters: their own check on the final layout, on a copy without one cluster and, with spares in use, on a
# copy with an unused spare rewired, and their table

SPARE_FINAL_DEF ?= $(BUILD)/eco/spare_cells/final/$(TOP).def
SPARE_START_DEF ?= $(BUILD)/eco/earlier_strips/final/$(TOP).def
SPARE_CHECKS ?= $(BUILD)/eco/spare_cells/checks
SPARE_BAD_CLUSTER ?= centre
SPARE_RUN ?= spare-cells-1
SPARE_TABLE ?= doc/spare_cells.rst
SPARE_USED ?=
SPARE_USED_BY ?= Release 1.5
SPARE_USED_FOR ?= STATUS bit 3 (TICK_SEEN)
# a layout whose clusters the base flow placed: the check's options, and for the name case the functional register
# name that a copy gives to one spare flop
SPARE_CHECK_OPTIONS ?=
SPARE_TAKEN_NAME ?=
SPARE_RENAMED_FLOP ?=

# the cluster points take the flow's macro halo of 4 um, as the ECO does
SPARE_CHECK_INPUTS = --start $(SPARE_START_DEF) --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(FLOW_MACROS),--lef $(MEMORY_LEF_$(macro))) \
  --halo 4 --bank RM_IHPSG13_1P_512x32_c2_bm_bist
CHECK_SPARES = timeout 600 $(PYTHON) eco/spare_cells/check_spares.py $(SPARE_CHECK_INPUTS)$(if $(SPARE_USED), \
  --used $(SPARE_USED))$(if $(SPARE_CHECK_OPTIONS), $(SPARE_CHECK_OPTIONS))
SPARE_REMOVED = $(SPARE_CHECKS)/cluster_removed
SPARE_REWIRED = $(SPARE_CHECKS)/unused_rewired
SPARE_RENAMED = $(SPARE_CHECKS)/name_taken

# with spares in use, a spare of a free cluster moved off its tie must still fail
define spare_rewired_case
rm -rf $(SPARE_REWIRED) && mkdir -p $(SPARE_REWIRED)
$(PYTHON) tests/cases/spare_unused_rewired.py --def $(SPARE_FINAL_DEF) --used $(SPARE_USED) \
  --out $(SPARE_REWIRED)/$(TOP).def | tee $(SPARE_REWIRED)/copy.log
if $(CHECK_SPARES) --def $(SPARE_REWIRED)/$(TOP).def --report $(SPARE_REWIRED)/report.txt \
  > $(SPARE_REWIRED)/run.log 2>&1; then \
  echo "FAIL  the spare check passed a layout with an unused spare rewired"; exit 1; fi
spare=$$(sed -n 's/^rewired \([^:]*\): pin \([^ ]*\) .*/\1 pin \2/p' $(SPARE_REWIRED)/copy.log); test -n "$$spare"; \
grep "^FAIL  $$spare driven by" $(SPARE_REWIRED)/report.txt; \
echo "PASS  the spare check fails the layout with $$spare rewired"
endef

# a spare flop that takes a functional register's name must fail
define spare_renamed_case
rm -rf $(SPARE_RENAMED) && mkdir -p $(SPARE_RENAMED)
$(PYTHON) tests/cases/spare_name_taken.py --def $(SPARE_FINAL_DEF) --spare $(SPARE_RENAMED_FLOP) --name $(SPARE_TAKEN_NAME) \
  --out $(SPARE_RENAMED)/$(TOP).def | tee $(SPARE_RENAMED)/copy.log
if $(CHECK_SPARES) --def $(SPARE_RENAMED)/$(TOP).def --report $(SPARE_RENAMED)/report.txt \
  > $(SPARE_RENAMED)/run.log 2>&1; then \
  echo "FAIL  the spare check passed a layout with a spare named $(SPARE_TAKEN_NAME)"; exit 1; fi
grep "^FAIL  $(SPARE_TAKEN_NAME) has D on .*: a spare flop holds the name of a functional register" \
  $(SPARE_RENAMED)/report.txt
echo "PASS  the spare check fails the layout with $(SPARE_RENAMED_FLOP) named $(SPARE_TAKEN_NAME)"
endef

.PHONY: spare-cells-check spare-cells-table

spare-cells-check:
	rm -rf $(SPARE_CHECKS)/spares.txt $(SPARE_CHECKS)/spares.status $(SPARE_REMOVED) && mkdir -p $(SPARE_REMOVED)
	status=0; $(CHECK_SPARES) --def $(SPARE_FINAL_DEF) --report $(SPARE_CHECKS)/spares.txt || status=$$?; \
	echo $$status > $(SPARE_CHECKS)/spares.status

	$(PYTHON) tests/cases/spare_cluster_removed.py --def $(SPARE_FINAL_DEF) --cluster $(SPARE_BAD_CLUSTER) \
	  --out $(SPARE_REMOVED)/$(TOP).def | tee $(SPARE_REMOVED)/copy.log
	if $(CHECK_SPARES) --def $(SPARE_REMOVED)/$(TOP).def --report $(SPARE_REMOVED)/report.txt \
	  > $(SPARE_REMOVED)/run.log 2>&1; then \
	  echo "FAIL  the spare check passed a layout without a cluster"; exit 1; fi
	cluster=$$(sed -n 's/^removed cluster \([^:]*\):.*/\1/p' $(SPARE_REMOVED)/copy.log); test -n "$$cluster"; \
	grep "^FAIL  cluster $$cluster missing" $(SPARE_REMOVED)/report.txt; \
	grep -A3 "^FAIL  [0-9]* functional cells farther" $(SPARE_REMOVED)/report.txt \
	  || echo "no functional cell loses its cluster"; \
	echo "PASS  the spare check fails the layout without $$cluster"
	$(if $(SPARE_USED),$(spare_rewired_case))
	$(if $(SPARE_TAKEN_NAME),$(spare_renamed_case))

	test "$$(cat $(SPARE_CHECKS)/spares.status)" -eq 0
	tail -1 $(SPARE_CHECKS)/spares.txt | grep "^check_spares: PASS"

spare-cells-table:
	$(PYTHON) eco/spare_cells/spare_table.py --def $(SPARE_FINAL_DEF) $(SPARE_CHECK_INPUTS) --run $(SPARE_RUN) \
	  $(if $(SPARE_USED),--used $(SPARE_USED) --used-by "$(SPARE_USED_BY)" --used-for "$(SPARE_USED_FOR)" )--out $(SPARE_TABLE)
