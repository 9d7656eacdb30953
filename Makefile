# Quassia-RSE: build and check targets. Tool invocations live in tools/tools.mk.
SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/lane.mk
include flow/top.mk

# Checks across the levels: flat timing and level figures, gate-level benches, bus plan figures
-include flow/flat.mk
-include tests/gate.mk
-include flow/bus.mk

.PHONY: lane-check-refuses help ci model sim signoff signoff-lane signoff-top early-lane early-top xcheck

help:
	@echo "make ci           what CI runs (see README)"
	@echo "make model        Murphi models of the replay protocol (outside CI)"
	@echo "make sim          the bench in the project simulator"
	@echo "make lane-place   lane through placement; top-place likewise"
	@echo "make signoff      every level through sign-off (outside CI)"

# Protocol models
model:
	$(MAKE) -C model

# Continuous integration
ci:
	bash scripts/ci.sh

# Sign-off of each level, lane first
signoff-lane:
	signoff run signoff/rse_lane.toml --out build/signoff/rse_lane

signoff-top: signoff-lane
	signoff run signoff/rse_top.toml --out build/signoff/rse_top

signoff: signoff-top

# Own checks shown failing on a bad input
lane-check-refuses: $(LANE_BUILD)/rse_lane.placed.def
	sh tests/cases/lane_pin_west.sh $< $(LANE_LEFS)
