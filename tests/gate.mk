# Gate-level simulation of the flat design: the routed top with the routed lanes under it
GATE_BUILD := $(CURDIR)/build/gate
GATE_TOP_NETLIST ?= $(CURDIR)/build/rse_top/rse_top.final.v
GATE_LANE_NETLIST ?= $(CURDIR)/build/rse_lane/rse_lane.final.v
GATE_TOP_STITCHING ?= $(CURDIR)/build/rse_top/reports/asap7/rse_top/base/scan_chains.txt
GATE_LANE_STITCHING ?= $(CURDIR)/build/rse_lane/reports/asap7/rse_lane/base/scan_chains.txt
GATE_KIT_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# The specification's bounds, from the R handshake to AWVALID and from snoop to response
GATE_WB_BOUND ?= 15
GATE_SNOOP_BOUND ?= 6
GATE_SCAN_LIMIT ?= 1000

# SIM_THREADS, from the tool settings, caps the threads of a simulation run
GATE_ENV = SIM='$(SIM) $(SIM_THREADS)' KIT_MODELS=$(GATE_KIT_MODELS) WB_BOUND=$(GATE_WB_BOUND) \
  SNOOP_BOUND=$(GATE_SNOOP_BOUND) SCAN_LIMIT=$(GATE_SCAN_LIMIT)

.PHONY: flat-latency scan-shift gate-refuses

# Latency of every lane on the routed netlists, from the bench's latency run
flat-latency:
	$(GATE_ENV) bash tests/gate/flat_latency.sh $(GATE_BUILD)/latency $(GATE_TOP_NETLIST) $(GATE_LANE_NETLIST)

# Every chain traced, then shifted in shift mode
scan-shift:
	$(GATE_ENV) bash tests/gate/scan_shift.sh $(GATE_BUILD)/scan $(GATE_TOP_NETLIST) $(GATE_LANE_NETLIST) \
	  $(GATE_TOP_STITCHING) $(GATE_LANE_STITCHING)

# Both checks seen to fail on bad inputs
GATE_CASES := $(sort $(wildcard tests/cases/gate_*.sh))

gate-refuses: flat-latency scan-shift
	@failed=0; \
	for case in $(GATE_CASES); do \
	  echo "== $$case"; \
	  $(GATE_ENV) GATE_BUILD=$(GATE_BUILD) GATE_TOP_NETLIST=$(GATE_TOP_NETLIST) \
	    GATE_LANE_NETLIST=$(GATE_LANE_NETLIST) GATE_TOP_STITCHING=$(GATE_TOP_STITCHING) \
	    GATE_LANE_STITCHING=$(GATE_LANE_STITCHING) bash $$case || failed=$$((failed + 1)); \
	done; \
	test -n "$(GATE_CASES)" && test $$failed -eq 0
