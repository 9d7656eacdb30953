# Checks across the levels: flat timing and clock arrivals of the top with its lanes read as
# netlists, and each level's SLVT share and utilization. Outputs go under build/flat/.
# The levels' layouts are inputs here and are never rebuilt by these rules.
include tools/tools.mk

FLAT_BUILD := $(CURDIR)/build/flat
FLAT_TOP_DIR := $(CURDIR)/build/rse_top
FLAT_LANE_DIR := $(CURDIR)/build/rse_lane
FLAT_PLATFORM := $(FLOW_HOME)/platforms/asap7
FLAT_THREADS := 4
FLAT_MODES := func shift
FLAT_CORNERS := slow typical fast

# Inputs
# Files that the level makefiles copy out of a layout run have no rule of their own, so they
# are named only where they exist. A missing one stops the script that reads it.
FLAT_TOP_NETLIST := $(FLAT_TOP_DIR)/rse_top.final.v
FLAT_LANE_NETLIST := $(FLAT_LANE_DIR)/rse_lane.final.v
FLAT_TOP_DEF := $(FLAT_TOP_DIR)/rse_top.final.def
FLAT_LANE_DEF := $(FLAT_LANE_DIR)/rse_lane.final.def
FLAT_INPUTS = $(wildcard $(FLAT_TOP_NETLIST) $(FLAT_LANE_NETLIST))

FLAT_CELL_LEFS := $(FLAT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLAT_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
FLAT_MACROS := fakeram7_64x256 fakeram7_64x28
FLAT_LANE_LEFS := $(FLAT_CELL_LEFS) $(foreach macro,$(FLAT_MACROS),$(FLAT_PLATFORM)/lef/$(macro).lef)
FLAT_TOP_LEFS := $(FLAT_CELL_LEFS) $(FLAT_LANE_DIR)/rse_lane.lef

# Cell libraries of a corner (SS, TT or FF) in every threshold either level uses. The SRAM
# macros have a typical view only, which the top's constraints derate at every corner.
flat_code = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
flat_libs = $(foreach vt,LVT RVT SLVT,\
  $(foreach kind,AO OA SIMPLE,$(FLAT_PLATFORM)/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(FLAT_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(FLAT_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(foreach macro,$(FLAT_MACROS),$(FLAT_PLATFORM)/lib/NLDM/$(macro).lib)

.PHONY: flat-checks flat-parasitics flat-timing flat-skew level-figures level-figures-synth flat-refuses

# Every check here on the final layouts, each run whatever the others give
flat-checks:
	$(MAKE) --no-print-directory -k flat-timing flat-skew level-figures

# Parasitics
# Each level's final layout is extracted once for each corner, in a session of its own, by
# OpenROAD's extractor, which gives sign-off's own SPEF exactly. The router's extractor read
# about 13% more wire capacitance on the lane. The platform's rules hold one process model, so
# the three corners' files come out the same.
FLAT_EXTRACT = openroad -no_splash -threads $(FLAT_THREADS) -exit
FLAT_SPEFS := $(foreach level,rse_top rse_lane,$(foreach corner,$(FLAT_CORNERS),$(FLAT_BUILD)/parasitics/$(level)_$(corner).spef))

flat-parasitics: $(FLAT_SPEFS)

$(FLAT_BUILD)/parasitics/rse_top_%.spef: $(wildcard $(FLAT_TOP_DEF)) scripts/flat_extract.tcl
	mkdir -p $(@D)
	FLAT_CORNER=$* FLAT_LEFS='$(FLAT_TOP_LEFS)' FLAT_DEF=$(FLAT_TOP_DEF) FLAT_SPEF=$@ PLATFORM_DIR=$(FLAT_PLATFORM) \
	  $(FLAT_EXTRACT) scripts/flat_extract.tcl > $(@D)/rse_top_$*.log 2>&1 \
	  || { tail -5 $(@D)/rse_top_$*.log; rm -f $@; exit 1; }
	grep '^flat ' $(@D)/rse_top_$*.log

$(FLAT_BUILD)/parasitics/rse_lane_%.spef: $(wildcard $(FLAT_LANE_DEF)) scripts/flat_extract.tcl
	mkdir -p $(@D)
	FLAT_CORNER=$* FLAT_LEFS='$(FLAT_LANE_LEFS)' FLAT_DEF=$(FLAT_LANE_DEF) FLAT_SPEF=$@ PLATFORM_DIR=$(FLAT_PLATFORM) \
	  $(FLAT_EXTRACT) scripts/flat_extract.tcl > $(@D)/rse_lane_$*.log 2>&1 \
	  || { tail -5 $(@D)/rse_lane_$*.log; rm -f $@; exit 1; }
	grep '^flat ' $(@D)/rse_lane_$*.log

# Flat sessions
# One session for each mode and corner, each with that corner's libraries and parasitics
# alone, and at most two at once.
FLAT_TIMER = $(PNR) -threads $(FLAT_THREADS)
FLAT_SCRIPTS := scripts/flat_load.tcl scripts/flat_timing.tcl scripts/flat_skew.tcl
FLAT_SDCS := $(foreach mode,$(FLAT_MODES),constraints/rse_top.$(mode).sdc)

flat_env = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS='$(call flat_libs,$(call flat_code,$(2)))' \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) \
  FLAT_TOP_SPEF=$(FLAT_BUILD)/parasitics/rse_top_$(2).spef FLAT_LANE_SPEF=$(FLAT_BUILD)/parasitics/rse_lane_$(2).spef \
  FLAT_SDC=constraints/rse_top.$(1).sdc FLAT_ROOT=$(CURDIR)

# $(call flat_session,SCRIPT) for a target DIR/MODE_CORNER.txt: the lines the script prints
# are kept in the target, and a failing session leaves no target, not even an earlier one.
flat_session = mkdir -p $(@D); rm -f $@; \
  $(call flat_env,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*))) FLAT_REPORT=$(@D)/$*.paths \
  $(FLAT_TIMER) $(1) > $(@D)/$*.log 2>&1; status=$$?; \
  grep '^flat ' $(@D)/$*.log > $@.part || tail -5 $(@D)/$*.log; cat $@.part; \
  if [ $$status -ne 0 ]; then rm -f $@.part; exit 1; fi; mv $@.part $@

# Setup and hold in every mode and corner
FLAT_TIMING := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_BUILD)/timing/$(mode)_$(corner).txt))

flat-timing: $(FLAT_SPEFS)
	$(MAKE) --no-print-directory -k -j2 $(FLAT_TIMING)

$(FLAT_BUILD)/timing/%.txt: $(FLAT_SPEFS) $(FLAT_INPUTS) $(FLAT_SCRIPTS) $(FLAT_SDCS)
	@$(call flat_session,scripts/flat_timing.tcl)

# Clock arrivals of both levels at the slow and the fast corner
FLAT_SKEW := $(foreach mode,$(FLAT_MODES),$(foreach corner,slow fast,$(FLAT_BUILD)/skew/$(mode)_$(corner).txt))

flat-skew: $(FLAT_SPEFS)
	$(MAKE) --no-print-directory -k -j2 $(FLAT_SKEW)

$(FLAT_BUILD)/skew/%.txt: $(FLAT_SPEFS) $(FLAT_INPUTS) $(FLAT_SCRIPTS) $(FLAT_SDCS)
	@$(call flat_session,scripts/flat_skew.tcl)

# Level figures
# SLVT share of each level and the lane's utilization, from the final layouts. The RTL freeze
# figure takes a synthesized lane netlist, by default the latest, in the outline and halos of
# the lane's flow settings.
LEVEL_SYNTH_NETLIST ?= $(FLAT_LANE_DIR)/synth/rse_lane.v
LEVEL_SLVT_LIMIT := 28
LEVEL_UTILIZATION_PLAN := 52
LEVEL_LANE_CORE := $(shell sed -n 's/^export CORE_AREA *= *//p' flow/lane/config.mk)
LEVEL_LANE_HALO := $(shell sed -n 's/^export MACRO_PLACE_HALO *= *//p' flow/lane/config.mk)
LEVEL_FIGURES = $(PNR) -threads $(FLAT_THREADS) scripts/level_figures.tcl

level-figures:
	mkdir -p $(FLAT_BUILD)/levels
	LEVEL_NAME=rse_top LEVEL_SOURCE=layout LEVEL_SLVT_LIMIT=$(LEVEL_SLVT_LIMIT) LEVEL_LEFS='$(FLAT_TOP_LEFS)' \
	  LEVEL_FILE=$(FLAT_TOP_DEF) LEVEL_NETLIST=$(FLAT_TOP_NETLIST) \
	  $(LEVEL_FIGURES) > $(FLAT_BUILD)/levels/rse_top.log 2>&1; status=$$?; \
	  grep '^level ' $(FLAT_BUILD)/levels/rse_top.log || tail -5 $(FLAT_BUILD)/levels/rse_top.log; exit $$status
	LEVEL_NAME=rse_lane LEVEL_SOURCE=layout LEVEL_SLVT_LIMIT=$(LEVEL_SLVT_LIMIT) LEVEL_LEFS='$(FLAT_LANE_LEFS)' \
	  LEVEL_FILE=$(FLAT_LANE_DEF) LEVEL_NETLIST=$(FLAT_LANE_NETLIST) LEVEL_UTILIZATION_PLAN=$(LEVEL_UTILIZATION_PLAN) \
	  $(LEVEL_FIGURES) > $(FLAT_BUILD)/levels/rse_lane.log 2>&1; status=$$?; \
	  grep '^level ' $(FLAT_BUILD)/levels/rse_lane.log || tail -5 $(FLAT_BUILD)/levels/rse_lane.log; exit $$status

level-figures-synth:
	mkdir -p $(FLAT_BUILD)/levels
	LEVEL_NAME=rse_lane LEVEL_SOURCE=netlist LEVEL_SLVT_LIMIT=$(LEVEL_SLVT_LIMIT) LEVEL_LEFS='$(FLAT_LANE_LEFS)' \
	  LEVEL_FILE=$(LEVEL_SYNTH_NETLIST) LEVEL_UTILIZATION_PLAN=$(LEVEL_UTILIZATION_PLAN) \
	  LEVEL_CORE_AREA='$(LEVEL_LANE_CORE)' LEVEL_HALO='$(LEVEL_LANE_HALO)' \
	  $(LEVEL_FIGURES) > $(FLAT_BUILD)/levels/rse_lane_synth.log 2>&1; status=$$?; \
	  grep '^level ' $(FLAT_BUILD)/levels/rse_lane_synth.log || tail -5 $(FLAT_BUILD)/levels/rse_lane_synth.log; exit $$status

# Each script refuses a bad input
FLAT_CASE_SPEFS := $(FLAT_BUILD)/parasitics/rse_top_typical.spef $(FLAT_BUILD)/parasitics/rse_lane_typical.spef
FLAT_CASES := $(FLAT_BUILD)/cases

flat-refuses: $(FLAT_CASE_SPEFS)
	$(call flat_env,func,typical) FLAT_TIMER='$(FLAT_TIMER)' FLAT_CASES=$(FLAT_CASES) sh tests/cases/flat_spef_net.sh
	$(call flat_env,shift,typical) FLAT_TIMER='$(FLAT_TIMER)' FLAT_CASES=$(FLAT_CASES) sh tests/cases/flat_sdc_unconstrained.sh
	$(call flat_env,func,typical) FLAT_TIMER='$(FLAT_TIMER)' FLAT_CASES=$(FLAT_CASES) sh tests/cases/flat_lane_missing.sh
	FLAT_CORNER=typical FLAT_LEFS='$(FLAT_LANE_LEFS)' FLAT_DEF=$(FLAT_LANE_DEF) PLATFORM_DIR=$(FLAT_PLATFORM) \
	  FLAT_EXTRACT='$(FLAT_EXTRACT)' FLAT_CASES=$(FLAT_CASES) sh tests/cases/flat_extract_truncated.sh
	LEVEL_NAME=rse_lane LEVEL_SOURCE=layout LEVEL_SLVT_LIMIT=$(LEVEL_SLVT_LIMIT) LEVEL_LEFS='$(FLAT_LANE_LEFS)' \
	  LEVEL_FILE=$(FLAT_LANE_DEF) LEVEL_NETLIST=$(FLAT_LANE_NETLIST) LEVEL_FIGURES='$(LEVEL_FIGURES)' \
	  FLAT_CASES=$(FLAT_CASES) sh tests/cases/level_slvt_share.sh
