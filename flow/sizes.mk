# Cells and registers by unit at each level. Outputs go under build/sizes/.
# Included by the top Makefile after flow/lane.mk and flow/top.mk, whose sources, libraries
# and dont-use lists it reuses.
SIZES_BUILD := $(CURDIR)/build/sizes
SIZES_THREADS := 4

# Units in table order, each a name and the instances that it holds
LANE_UNITS := --unit 'line slots=u_line_table' --unit 'decode feed=u_feed' \
  --unit 'decoders=g_decoder[*]' --unit 'bank logic=g_bank[*]' --unit 'fill buffer=u_fill_buffer' \
  --unit 'miss queue=u_miss_queue' --unit 'result=u_result'
TOP_UNITS := --unit 'registers=u_regs' --unit 'page streamer=u_streamer' \
  --unit 'port input registers=g_port[*].u_port_in' --unit 'read trackers=g_port[*].u_trackers' \
  --unit 'read steering=g_port[*].u_steering' \
  --unit 'fill arbiters=g_port[*].u_fill_arbiter,g_port[*].g_fill[*]' \
  --unit 'write-back queues=g_port[*].u_wb_queue' --unit 'pending-write lists=g_port[*].u_pending' \
  --unit 'south stations=g_port[*].u_down_station,g_port[*].u_up_station,g_port[*].u_fill_station' \
  --unit 'reservation table=u_table' --unit 'snoop unit=u_snoop' \
  --unit 'completion and counters=u_completion'
SIZES_CELLS := --register 'DFF*' --macro 'fakeram7_*' --macro rse_lane

.PHONY: unit-sizes

unit-sizes: $(SIZES_BUILD)/unit_sizes.txt
	@cat $<

# Synthesis with the units kept as levels, once with logic optimised across them (joint) and
# once with each unit built on its own (apart)
SIZES_BORDERS := joint apart

$(SIZES_BUILD)/lane/%/rse_lane.v: $(LANE_RTL) constraints/rse_lane.func.sdc tools/unit_synth.tcl
	mkdir -p $(@D)
	SYNTH_SOURCES='$(LANE_RTL)' SYNTH_LIBERTY='$(LANE_SYNTH_LIBS)' SYNTH_DONT_USE='$(LANE_DONT_USE)' \
	SYNTH_BLACKBOXES='$(LANE_MACROS)' SYNTH_SDC_DIR=/opt/signoff \
	$(SYNTH_UNITS) rse_lane $(@D) constraints/rse_lane.func.sdc $(SIZES_THREADS) $* > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }

$(SIZES_BUILD)/top/%/rse_top.v: $(TOP_SNAPSHOT)/$(TOP_RTL_KEY).key constraints/rse_top.func.sdc \
  tools/unit_synth.tcl $(TOP_LANE_VIEW)/rse_lane_slow.lib
	mkdir -p $(@D)
	SYNTH_SOURCES='$(TOP_RTL)' \
	SYNTH_LIBERTY='$(TOP_SLOW_LIBS) $(TOP_LANE_VIEW)/rse_lane_slow.lib' SYNTH_DONT_USE='$(TOP_DONT_USE)' \
	SYNTH_BLACKBOXES='rse_lane' SYNTH_SDC_DIR=/opt/signoff \
	$(SYNTH_UNITS) rse_top $(@D) constraints/rse_top.func.sdc $(SIZES_THREADS) $* > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }

# Tables
SIZES_LANE := $(foreach borders,$(SIZES_BORDERS),$(SIZES_BUILD)/lane/$(borders)/rse_lane.v)
SIZES_TOP := $(foreach borders,$(SIZES_BORDERS),$(SIZES_BUILD)/top/$(borders)/rse_top.v)

$(SIZES_BUILD)/unit_sizes.txt: $(SIZES_LANE) $(SIZES_TOP) scripts/unit_sizes.py
	{ python3 scripts/unit_sizes.py --top rse_lane $(SIZES_CELLS) $(LANE_UNITS) --title 'Lane units' \
	    $(foreach borders,$(SIZES_BORDERS),--netlist $(borders)=$(SIZES_BUILD)/lane/$(borders)/rse_lane.v) \
	  && echo && \
	  python3 scripts/unit_sizes.py --top rse_top $(SIZES_CELLS) $(TOP_UNITS) --title 'Spine units' \
	    $(foreach borders,$(SIZES_BORDERS),--netlist $(borders)=$(SIZES_BUILD)/top/$(borders)/rse_top.v) \
	  && echo "RTL of commit $$(git rev-parse --short HEAD)"; } > $@.part
	mv $@.part $@
