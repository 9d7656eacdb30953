# Quassia-RSE: build and check targets. Tool invocations live in tools/tools.mk.
SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/lane.mk
include flow/top.mk
include flow/sizes.mk

# Checks across the levels: flat timing and level figures, gate-level benches, bus plan figures
-include flow/flat.mk
-include tests/gate.mk
include tests/lane.mk
include tests/top.mk
include tests/fabric.mk
-include flow/bus.mk
include flow/handoff.mk

.PHONY: lane-check-refuses help ci model sim signoff signoff-lane signoff-top own-checks early-lane early-top xcheck

help:
	@echo "make ci           what CI runs (see README)"
	@echo "make model        Murphi models of the replay protocol (outside CI)"
	@echo "make sim          the bench in the project simulator"
	@echo "make lane-bench   the lane unit bench at two to four decoders"
	@echo "make top-bench-decoders  the top bench runs with locked reads at three and four decoders"
	@echo "make top-bench-lock-slots  locked reads behind busy fill slots at two to four decoders"
	@echo "make fabric-check the bench's fabric model on its own, with the orders it must refuse"
	@echo "make lane-place   lane through placement; top-place likewise"
	@echo "make signoff      every level to GDS, sign-off and the own checks (outside CI)"
	@echo "make handoff      hand-off views of both levels in build/handoff (LANE_RUN=rse_lane-N TOP_RUN=rse_top-N)"

# Protocol models
model:
	$(MAKE) -C model

# Continuous integration
ci:
	bash scripts/ci.sh

# Sign-off of each level, lane first, on layouts rebuilt from this checkout
signoff-lane: lane-final
	signoff run signoff/rse_lane.toml --out build/signoff/rse_lane
	$(MAKE) --no-print-directory lane-views

signoff-top: signoff-lane top-place top-check top-final
	signoff run signoff/rse_top.toml --out build/signoff/rse_top

# The project's own checks across the levels, each run whatever the others give, and each
# shown refusing a bad input
OWN_CHECKS := flat-checks flat-latency scan-shift top-drop bus-report
OWN_REFUSALS := flat-refuses gate-refuses top-drop-refuses lane-check-refuses

own-checks:
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) $(OWN_REFUSALS)

# Everything from a clean checkout: both levels to GDS, sign-off of each, then the own checks.
# A failing sign-off does not stop the own checks; the target fails if either failed.
signoff:
	status=0; $(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; exit $$status

# Own checks shown failing on a bad input
lane-check-refuses: $(LANE_BUILD)/rse_lane.placed.def
	sh tests/cases/lane_pin_west.sh $< $(LANE_LEFS)
