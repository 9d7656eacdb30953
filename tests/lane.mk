# Unit bench of one lane at two, three and four decoders, each case a run of its own
LANE_BENCH_BUILD := $(CURDIR)/build/lane_bench
LANE_BENCH_DECODERS := 2 3 4
LANE_BENCH_FILES := tests/lane/bench.f

# case:expected, where expected is pass or the label of the assertion that the case must fire
LANE_BENCH_CASES := smoke:pass rate:pass rate_spread:pass rate_scatter:pass refill:pass locked_fill:pass \
  unrequested_fill:fill_beat_requested slot_overrun:line_slot_free

# Listed misses, as case.decoders: each must still fail, and is reported without failing the bench.
# With a region drawn for each word, four lookups a cycle need about one read a cycle from every
# bank, which single-port banks do not give (0.826 lines per cycle at four decoders).
LANE_BENCH_MISSES := rate_scatter.4
LANE_BENCH_POWER_UP_SEEDS := 1 2 3

.PHONY: lane-bench

lane-bench:
	@mkdir -p $(LANE_BENCH_BUILD); failed=0; \
	for decoders in $(LANE_BENCH_DECODERS); do \
	  for entry in $(LANE_BENCH_CASES); do \
	    case=$${entry%%:*}; expect=$${entry#*:}; log=$(LANE_BENCH_BUILD)/$$case.$$decoders.log; \
	    case " $(LANE_BENCH_MISSES) " in *" $$case.$$decoders "*) expect=miss;; esac; \
	    $(SIM) $(SIM_THREADS) -f $(LANE_BENCH_FILES) --top rse_lane_tb --seed 1 \
	      $(call SIM_PARAMETER,DECODERS,$$decoders) +case=$$case > $$log 2>&1; \
	    sh tests/lane/verdict.sh $$expect $$log $$? || failed=$$((failed + 1)); \
	  done; \
	  for seed in $(LANE_BENCH_POWER_UP_SEEDS); do \
	    log=$(LANE_BENCH_BUILD)/powerup.$$decoders.$$seed.log; \
	    $(SIM) $(SIM_THREADS) -f $(LANE_BENCH_FILES) --top rse_lane_tb --seed $$seed \
	      $(call SIM_PARAMETER,DECODERS,$$decoders) $(call SIM_RANDOM_START,$$seed) +case=powerup > $$log 2>&1; \
	    sh tests/lane/verdict.sh pass $$log $$? || failed=$$((failed + 1)); \
	  done; \
	done; \
	echo "lane bench: $$failed runs failed"; \
	test $$failed -eq 0
