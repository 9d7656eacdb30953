# Top bench at three and four decoders, the runs that hold the locked-read cases
TOP_BENCH_BUILD := $(CURDIR)/build/top_bench
TOP_BENCH_DECODERS := 3 4
TOP_BENCH_RUNS := snoop_tracker
TOP_BENCH_SOURCES := $(shell python3 -c "import json; d = json.load(open('designs/rse_top.json')); \
  print(' '.join(d['files'] + d['bench']['files']))") \
  models/fakeram7_64x256.v models/fakeram7_64x28.v models/ICGx1_ASAP7_75t_R.v

.PHONY: top-bench-decoders

top-bench-decoders:
	@failed=0; \
	for decoders in $(TOP_BENCH_DECODERS); do \
	  for run in $(TOP_BENCH_RUNS); do \
	    dir=$(TOP_BENCH_BUILD)/$$run.$$decoders; log=$$dir/$$run.log; mkdir -p $$dir; \
	    (cd $$dir && $(SIM) $(SIM_THREADS) --top rse_tb --seed 1 $(call SIM_DEFINE,RSE_DECODERS,$$decoders) \
	      $(addprefix $(CURDIR)/,$(TOP_BENCH_SOURCES)) +test=$$run) > $$log 2>&1; \
	    sh tests/lane/verdict.sh pass $$log $$? || failed=$$((failed + 1)); \
	  done; \
	done; \
	echo "top bench at $(TOP_BENCH_DECODERS) decoders: $$failed runs failed"; \
	test $$failed -eq 0

# Locked reads behind fill slots that many lines wait on, at two to four decoders, in seven fixed
# cases and 50 drawn rounds. The bench holds each stall to the locked-read bound with its added
# term K. CI runs it and sign-off does not.
TOP_LOCK_SLOTS_DECODERS := 2 3 4

.PHONY: top-bench-lock-slots

top-bench-lock-slots:
	@failed=0; \
	for decoders in $(TOP_LOCK_SLOTS_DECODERS); do \
	  dir=$(TOP_BENCH_BUILD)/lock_slots.$$decoders; log=$$dir/lock_slots.log; mkdir -p $$dir; \
	  (cd $$dir && $(SIM) $(SIM_THREADS) --top rse_tb --seed 1 $(call SIM_DEFINE,RSE_DECODERS,$$decoders) \
	    $(addprefix $(CURDIR)/,$(TOP_BENCH_SOURCES)) +test=lock_slots) > $$log 2>&1; \
	  sh tests/lane/verdict.sh pass $$log $$? || failed=$$((failed + 1)); \
	  grep -E 'locked line behind busy fill slots' $$log | sed 's/^/      /'; \
	done; \
	echo "locked reads behind busy fill slots at $(TOP_LOCK_SLOTS_DECODERS) decoders: $$failed runs failed"; \
	test $$failed -eq 0
