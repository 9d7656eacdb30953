# Bus plan figures of the routed top: stations, layers, feedthroughs, track use and lane latency.
# Included by the top Makefile after flow/top.mk; outputs go under build/bus/.
BUS_BUILD := $(CURDIR)/build/bus
BUS_DEF ?= $(TOP_BUILD)/rse_top.final.def
BUS_LATENCY_LOG ?= $(CURDIR)/build/gate/latency/latency.log

.PHONY: bus-report

# The report reads the routed DEF only, so it never starts the top's flow. The latency lines
# come from the flat-netlist latency run, which must have run on the same layout.
bus-report: $(BUS_BUILD)/bus_report.txt
	@grep -E '^(stations|length|over-lane|reach|cut|peak) ' $< | grep -vE 'bits +[1-5] ' | cut -c1-160
	@test -f $(BUS_LATENCY_LOG) || { echo "no flat-netlist latency log at $(BUS_LATENCY_LOG): run make flat-latency"; exit 1; }
	@grep -E '^lane [0-3]: write-back latency' $(BUS_LATENCY_LOG) | tee $(BUS_BUILD)/latency.txt
	@test $$(wc -l < $(BUS_BUILD)/latency.txt) -eq 4 || { echo "the latency log does not cover all four lanes"; exit 1; }

$(BUS_BUILD)/bus_report.txt: $(BUS_DEF) scripts/bus_report.tcl
	mkdir -p $(@D)
	BUS_DEF=$(BUS_DEF) BUS_LEFS='$(TOP_LEFS)' BUS_OUT=$(@D) \
	  openroad -exit -no_init scripts/bus_report.tcl > $(@D)/bus_report.log 2>&1 \
	  || { rm -f $@; tail -20 $(@D)/bus_report.log; exit 1; }
