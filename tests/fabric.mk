# Fabric model on its own, each case a run of its own
FABRIC_CHECK_BUILD := $(CURDIR)/build/fabric_check
FABRIC_CHECK_FILES := tests/fabric/bench.f

# case:expected, where expected is pass or part of the message that must fail the case
FABRIC_CHECK_CASES := orders:pass depth:pass \
  "beat_order:out of AR order" "stray_beat:with no read outstanding" \
  "page_reuse:reused before the last beat of its page burst" \
  "single_on_page:reused before the last beat of its page burst" \
  "page_on_single:single-line reads outstanding"

.PHONY: fabric-check

fabric-check:
	@mkdir -p $(FABRIC_CHECK_BUILD); failed=0; \
	for entry in $(FABRIC_CHECK_CASES); do \
	  case=$${entry%%:*}; expect=$${entry#*:}; log=$(FABRIC_CHECK_BUILD)/$$case.log; \
	  $(SIM) $(SIM_THREADS) -f $(FABRIC_CHECK_FILES) --top rse_fabric_tb --seed 1 +case=$$case > $$log 2>&1; \
	  sh tests/lane/verdict.sh "$$expect" $$log $$? || failed=$$((failed + 1)); \
	done; \
	echo "fabric check: $$failed runs failed"; \
	test $$failed -eq 0
