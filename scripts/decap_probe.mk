# the kit's decap cells beside every cell of the library, under the kit's own DRC
DECAP_BUILD := $(BUILD)/decap_probe
DECAP_CASE := $(PYTHON) tests/cases/decap_neighbours.py
STDCELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

# density rules are left out because a test layout of a few rows is far below every density minimum
DECAP_DRC = timeout 1800 $(PYTHON) $(KIT_DRC) --topcell decap_neighbours --mp 2 --no_density

# the DRC script exits 1 on markers, which the report then sorts, and anything else is a broken run
DECAP_DRC_STATUS = test $$status -le 1 || { echo "FAIL  the DRC run ended with status $$status"; exit 1; }

.PHONY: decap-probe

decap-probe:
	test -f $(STDCELL_GDS) && test -f $(KIT_DRC)
	rm -rf $(DECAP_BUILD)/probe $(DECAP_BUILD)/bad && mkdir -p $(DECAP_BUILD)/probe/drc $(DECAP_BUILD)/bad/drc
	$(DECAP_CASE) write --cells $(STDCELL_GDS) --gds $(DECAP_BUILD)/probe/decap_neighbours.gds \
	  --map $(DECAP_BUILD)/probe/decap_neighbours.json
	status=0; $(DECAP_DRC) --path $(DECAP_BUILD)/probe/decap_neighbours.gds --run_dir $(DECAP_BUILD)/probe/drc \
	  > $(DECAP_BUILD)/probe/drc.log 2>&1 || status=$$?; $(DECAP_DRC_STATUS)
	grep -h "Total DRC Run time" $(DECAP_BUILD)/probe/drc.log
	$(DECAP_CASE) report --lyrdb $(DECAP_BUILD)/probe/drc/decap_neighbours_decap_neighbours_full.lyrdb \
	  --log $(DECAP_BUILD)/probe/drc.log --map $(DECAP_BUILD)/probe/decap_neighbours.json | tee $(DECAP_BUILD)/probe/report.txt

	# a control row with a 0.1 um gap, which must fail on Metal1 space, run on the Metal1 rules alone
	$(DECAP_CASE) write --cells $(STDCELL_GDS) --gds $(DECAP_BUILD)/bad/decap_neighbours.gds \
	  --map $(DECAP_BUILD)/bad/decap_neighbours.json --neighbours sg13g2_inv_1 --gap 0.1
	status=0; $(DECAP_DRC) --table metal1 --path $(DECAP_BUILD)/bad/decap_neighbours.gds --run_dir $(DECAP_BUILD)/bad/drc \
	  > $(DECAP_BUILD)/bad/drc.log 2>&1 || status=$$?; $(DECAP_DRC_STATUS)
	if $(DECAP_CASE) report --lyrdb $(DECAP_BUILD)/bad/drc/decap_neighbours_decap_neighbours_metal1.lyrdb \
	  --log $(DECAP_BUILD)/bad/drc.log --map $(DECAP_BUILD)/bad/decap_neighbours.json > $(DECAP_BUILD)/bad/report.txt; then \
	  echo "FAIL  the probe passed a control row with a gap"; exit 1; fi
	grep "^FAIL  M1.b in a control row" $(DECAP_BUILD)/bad/report.txt

	# a cut-off report, which must not read as clean
	head -c 4000 $(DECAP_BUILD)/probe/drc/decap_neighbours_decap_neighbours_full.lyrdb > $(DECAP_BUILD)/bad/cut.lyrdb
	if $(DECAP_CASE) report --lyrdb $(DECAP_BUILD)/bad/cut.lyrdb --log $(DECAP_BUILD)/probe/drc.log \
	  --map $(DECAP_BUILD)/probe/decap_neighbours.json > $(DECAP_BUILD)/bad/cut.txt; then \
	  echo "FAIL  the probe read a cut-off report as clean"; exit 1; fi
	grep "^FAIL  cannot read the DRC report" $(DECAP_BUILD)/bad/cut.txt
	echo "PASS  the probe fails a control row with a gap and a cut-off report"
