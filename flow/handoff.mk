# Hand-off views of both levels for chip integration, written to build/handoff/.
# Included by the top Makefile after flow/flat.mk, whose parasitics it reuses. No rule here
# starts a layout, since the levels' final files are only read.
include tools/tools.mk

HANDOFF_DIR := $(CURDIR)/build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_TIMER = $(PNR) -threads 4

# Cell libraries of a corner for the top, whose SRAMs sit inside the lanes' views
handoff_top_libs = $(filter-out %/fakeram7_64x256.lib %/fakeram7_64x28.lib,$(call flat_libs,$(1)))

HANDOFF_LANE_COPIES := $(addprefix $(HANDOFF_DIR)/,rse_lane.gds rse_lane.lef \
  $(foreach corner,$(HANDOFF_CORNERS),rse_lane_$(corner).lib))
HANDOFF_VIEWS := $(HANDOFF_LANE_COPIES) $(addprefix $(HANDOFF_DIR)/,rse_lane.v \
  $(foreach corner,$(HANDOFF_CORNERS),rse_lane_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),rse_lane.$(mode).sdc) \
  rse_top.gds rse_top.lef $(foreach corner,$(HANDOFF_CORNERS),rse_top_$(corner).lib) rse_top.v \
  $(foreach corner,$(HANDOFF_CORNERS),rse_top_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),rse_top.$(mode).sdc))

.PHONY: handoff handoff-runs FORCE

handoff: handoff-runs $(HANDOFF_DIR)/manifest.txt

# The manifest names the layout runs, so they are checked before any view is made.
handoff-runs:
	@echo '$(LANE_RUN)' | grep -qE '^rse_lane-[0-9]+$$' && echo '$(TOP_RUN)' | grep -qE '^rse_top-[0-9]+$$' \
	  || { echo "handoff: name the layout runs, as in make handoff LANE_RUN=rse_lane-12 TOP_RUN=rse_top-17"; exit 1; }

# $(call handoff_copy,SOURCE): a source that is missing or empty stops the run.
handoff_copy = test -s $(1) || { echo "handoff: $(1) is missing or empty"; exit 1; }; \
  mkdir -p $(@D); cmp -s $(1) $@ || { cp $(1) $@.part && mv $@.part $@; }

# $(call handoff_session,SCRIPT,NAME): the lines the script prints are shown, and a failing
# session shows the end of its log.
handoff_session = $(HANDOFF_TIMER) $(1) > $(HANDOFF_WORK)/$(2).log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(2).log; exit 1; }; \
  grep '^handoff ' $(HANDOFF_WORK)/$(2).log

# Copies of the level makefiles' outputs
# Their rules would rerun a layout whose scripts are newer than it, so they are not
# prerequisites here. Every run compares each copy with its source instead.
$(HANDOFF_LANE_COPIES): $(HANDOFF_DIR)/%: FORCE
	@$(call handoff_copy,$(LANE_BUILD)/$*)

$(HANDOFF_DIR)/rse_top.gds: FORCE
	@$(call handoff_copy,$(TOP_BUILD)/rse_top.gds)

# Final netlists
$(HANDOFF_DIR)/rse_lane.v: $(LANE_BUILD)/rse_lane.final.v
	@$(call handoff_copy,$<)

$(HANDOFF_DIR)/rse_top.v: $(TOP_BUILD)/rse_top.final.v
	@$(call handoff_copy,$<)

# Parasitics of each level and corner, as flat timing extracts them
$(HANDOFF_DIR)/%.spef: $(FLAT_BUILD)/parasitics/%.spef
	@$(call handoff_copy,$<)

# Constraints of each mode, as the timer reads them on the routed level
$(HANDOFF_DIR)/rse_lane.%.sdc: constraints/rse_lane.%.sdc $(HANDOFF_DIR)/rse_lane.v $(HANDOFF_DIR)/rse_lane_slow.spef \
  flow/handoff/sdc.tcl
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_LEVEL=rse_lane HANDOFF_MODE=$* HANDOFF_OUT=$@ HANDOFF_SDC=$< HANDOFF_NETLIST=$(HANDOFF_DIR)/rse_lane.v \
	HANDOFF_LIBS='$(call flat_libs,SS)' HANDOFF_SPEF=$(HANDOFF_DIR)/rse_lane_slow.spef \
	  $(call handoff_session,flow/handoff/sdc.tcl,rse_lane_$*_sdc)

$(HANDOFF_DIR)/rse_top.%.sdc: constraints/rse_top.%.sdc $(HANDOFF_DIR)/rse_top.v $(HANDOFF_DIR)/rse_top_slow.spef \
  $(HANDOFF_DIR)/rse_lane_slow.lib flow/handoff/sdc.tcl
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_LEVEL=rse_top HANDOFF_MODE=$* HANDOFF_OUT=$@ HANDOFF_SDC=$< HANDOFF_NETLIST=$(HANDOFF_DIR)/rse_top.v \
	HANDOFF_LIBS='$(call handoff_top_libs,SS) $(HANDOFF_DIR)/rse_lane_slow.lib' HANDOFF_SPEF=$(HANDOFF_DIR)/rse_top_slow.spef \
	  $(call handoff_session,flow/handoff/sdc.tcl,rse_top_$*_sdc)

# Timing views of the top, one corner a session, with the lanes' views of the same corner
$(HANDOFF_DIR)/rse_top_%.lib: $(HANDOFF_DIR)/rse_top.v $(HANDOFF_DIR)/rse_top_%.spef $(HANDOFF_DIR)/rse_lane_%.lib \
  constraints/rse_top.func.sdc flow/handoff/top_liberty.tcl
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_CORNER=$* HANDOFF_OUT=$@ HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_SDC=constraints/rse_top.func.sdc \
	HANDOFF_NETLIST=$(HANDOFF_DIR)/rse_top.v HANDOFF_SPEF=$(HANDOFF_DIR)/rse_top_$*.spef \
	HANDOFF_LIBS='$(call handoff_top_libs,$(call flat_code,$*)) $(HANDOFF_DIR)/rse_lane_$*.lib' \
	  $(call handoff_session,flow/handoff/top_liberty.tcl,rse_top_$*_liberty)

# Abstract of the top
$(HANDOFF_DIR)/rse_top.lef: $(TOP_ECO_RESULTS)/6_final.odb flow/handoff/top_abstract.tcl
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_DB=$< HANDOFF_OUT=$@ $(call handoff_session,flow/handoff/top_abstract.tcl,rse_top_abstract)

# Manifest
# Written on every run, since it names the runs and the commit of this checkout.
$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_VIEWS) flow/handoff/manifest.tcl FORCE
	tclsh flow/handoff/manifest.tcl $@ '$(LANE_RUN)' '$(TOP_RUN)' $$(git rev-parse HEAD) $(HANDOFF_VIEWS)
