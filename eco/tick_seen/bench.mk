# release 1.5's TICK_SEEN cases in the bench and the reference model

TICK_BEFORE := $(abspath $(TICK))/before
TICK_BENCH_RUNS := early:3 enable:5 registers:10 dark_columns:11
TICK_BENCH_THREADS := 2

# one bench run on a tree; the build folder is shared by the runs of a tree, so the bench is compiled once
TICK_BENCH_RUN = BENCH_SOURCE=$(1) BENCH_BUILD=$(2) BENCH_THREADS=$(TICK_BENCH_THREADS) \
  scripts/run_bench.sh --run "+test=$${run%:*} +seed=$${run\#*:}"

.PHONY: tick-seen-bench-before tick-seen-model-selftest

# the runs holding the TICK_SEEN cases on release 1.4's RTL, which must fail, and on release 1.5's, which must pass
tick-seen-bench-before: tick-seen-source
	rm -rf $(TICK_BEFORE) && mkdir -p $(TICK_BEFORE)/release_1_4
	cp -r $(EARLIER_SOURCE)/src $(TICK_BEFORE)/release_1_4/src
	for patch in eco/tick_seen/bench.patch eco/tick_seen/model.patch; do \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(TICK_BEFORE)/release_1_4/src -i $(CURDIR)/$$patch; \
	done
	for run in $(TICK_BENCH_RUNS); do \
	  $(call TICK_BENCH_RUN,$(TICK_SOURCE)/src,$(TICK_BEFORE)/release_1_5) || true; \
	done | tee $(TICK_BEFORE)/release_1_5.txt
	for run in $(TICK_BENCH_RUNS); do \
	  $(call TICK_BENCH_RUN,$(TICK_BEFORE)/release_1_4/src,$(TICK_BEFORE)/release_1_4) || true; \
	done | tee $(TICK_BEFORE)/release_1_4.txt
	for run in $(TICK_BENCH_RUNS); do \
	  grep -q "^pass  test=$${run%:*},seed=$${run#*:} " $(TICK_BEFORE)/release_1_5.txt \
	    || { echo "FAIL  the $${run%:*} run fails release 1.5's RTL"; exit 1; }; \
	done
	for run in $(TICK_BENCH_RUNS); do \
	  log=$(TICK_BEFORE)/release_1_4/test_$${run%:*}_seed_$${run#*:}.log; \
	  grep -q "^FAIL  test=$${run%:*},seed=$${run#*:} " $(TICK_BEFORE)/release_1_4.txt \
	    || { echo "FAIL  the $${run%:*} run passed release 1.4's RTL"; exit 1; }; \
	  grep -q "^ERROR.*TICK_SEEN" $$log || { echo "FAIL  the $${run%:*} run failed release 1.4's RTL on no TICK_SEEN case"; exit 1; }; \
	  grep -h "^ERROR" $$log | head -3; \
	done
	grep -q "^ERROR.*TICK_EARLY 1 and TICK_SEEN 0 after a clear of both" $(TICK_BEFORE)/release_1_4/test_registers_seed_10.log
	echo "PASS  the TICK_SEEN cases fail on release 1.4's RTL and pass on release 1.5's"

# the model's own tests on release 1.5's copy, and on a copy whose ticks never set TICK_SEEN, which must fail
TICK_MODEL_BAD := $(abspath $(TICK))/model_never_seen

tick-seen-model-selftest: tick-seen-source
	cd $(TICK_SOURCE)/src && $(PYTHON) -m unittest model.selftest
	rm -rf $(TICK_MODEL_BAD) && mkdir -p $(TICK_MODEL_BAD) && cp -r $(TICK_SOURCE)/src/model $(TICK_MODEL_BAD)/
	patch -p1 --no-backup-if-mismatch -d $(TICK_MODEL_BAD) -i $(CURDIR)/tests/cases/model_tick_seen_never_set.patch
	if (cd $(TICK_MODEL_BAD) && $(PYTHON) -m unittest model.selftest > selftest.txt 2>&1); then \
	  echo "FAIL  the model's tests pass a model whose ticks never set TICK_SEEN"; exit 1; fi
	grep "^FAIL: test_every_kind_of_tick_sets_it" $(TICK_MODEL_BAD)/selftest.txt
	echo "PASS  the model's tests on release 1.5, and they fail a model whose ticks never set TICK_SEEN"
