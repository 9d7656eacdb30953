# Lane partition: synthesis, layout to GDS, the views for the top, and the checks.
# Included by the top Makefile from the repository root; outputs go under build/rse_lane/.
include tools/tools.mk

LANE_BUILD ?= $(CURDIR)/build/rse_lane
LANE_RESULTS := $(LANE_BUILD)/results/asap7/rse_lane/base
LANE_LOGS := $(LANE_BUILD)/logs/asap7/rse_lane/base
LANE_REPORTS := $(LANE_BUILD)/reports/asap7/rse_lane/base
# Results depend on the thread count, so it is fixed.
LANE_THREADS := 8
ASAP7 := $(FLOW_HOME)/platforms/asap7

# Only what is committed is built: the lane's RTL is taken from the last commit into the build
# folder, so edits in progress in the work tree do not reach the netlist.
LANE_RTL_PATHS := rtl/rse_pkg.sv rtl/rse_lane.sv rtl/common rtl/lane
LANE_RTL_TREE := $(shell git ls-tree HEAD $(LANE_RTL_PATHS) | git hash-object --stdin)
LANE_SOURCE_DIR := $(LANE_BUILD)/source
LANE_SOURCES := $(shell git ls-tree -r --name-only HEAD rtl/common rtl/lane | grep '\.sv$$')
LANE_RTL := $(addprefix $(LANE_SOURCE_DIR)/,rtl/rse_pkg.sv $(filter %_pkg.sv,$(LANE_SOURCES)) \
  $(filter-out %_pkg.sv,$(LANE_SOURCES)) rtl/rse_lane.sv)
LANE_SDC := constraints/rse_lane.func.sdc constraints/rse_lane.shift.sdc
LANE_MACROS := fakeram7_64x256 fakeram7_64x28
LANE_MACRO_LIBS := $(foreach macro,$(LANE_MACROS),$(ASAP7)/lib/NLDM/$(macro).lib)

# Slow corner for synthesis, in the thresholds that the layout uses.
LANE_SYNTH_LIBS := $(foreach vt,LVT RVT,\
  $(foreach kind,AO OA SIMPLE,$(ASAP7)/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_211120.lib.gz) \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) $(LANE_MACRO_LIBS)

# DFFHQx4 has no scan twin, and the platform's own list is replaced from the command line.
LANE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

LANE_FLOW = $(FLOW) DESIGN_CONFIG=$(CURDIR)/flow/lane/config.mk WORK_HOME=$(LANE_BUILD) \
  FLOW_VARIANT=base NUM_CORES=$(LANE_THREADS) DONT_USE_CELLS='$(LANE_DONT_USE)' \
  LANE_HOLD_ARGS='$(PNR_HOLD_ARGS)' LANE_ROUTED_REPAIR=$(TOOLS_DIR)/lane_routed_repair.tcl \
  -o $(LANE_RESULTS)/1_1_yosys_canonicalize.rtlil

# Scripts of our own run with the flow's variables, as its steps do.
LANE_VARS = set -a; . $(LANE_BUILD)/objects/asap7/rse_lane/base/vars.sh; SCRIPTS_DIR=$(FLOW_HOME)/scripts; set +a;

.PHONY: lane-synth lane-floorplan lane-place lane-check lane-equiv lane-ci lane-picture

# Synthesis
lane-synth: $(LANE_BUILD)/synth/rse_lane.v

$(LANE_SOURCE_DIR)/$(LANE_RTL_TREE):
	rm -rf $(LANE_SOURCE_DIR)
	mkdir -p $(LANE_SOURCE_DIR)
	git archive HEAD $(LANE_RTL_PATHS) | tar -x -C $(LANE_SOURCE_DIR)
	touch $@

$(LANE_RTL): $(LANE_SOURCE_DIR)/$(LANE_RTL_TREE)

$(LANE_BUILD)/synth/rse_lane.v: $(LANE_RTL) constraints/rse_lane.func.sdc tools/synth.tcl
	mkdir -p $(@D)
	SYNTH_SOURCES='$(LANE_RTL)' SYNTH_LIBERTY='$(LANE_SYNTH_LIBS)' SYNTH_DONT_USE='$(LANE_DONT_USE)' \
	SYNTH_BLACKBOXES='$(LANE_MACROS)' SYNTH_SDC_DIR=/opt/signoff \
	$(SYNTH) rse_lane $(@D) constraints/rse_lane.func.sdc $(LANE_THREADS) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|SDC-00' $(@D)/synth.log || true

# The flow starts from the synthesized netlist; its own synthesis step is never run.
$(LANE_RESULTS)/1_2_yosys.v: $(LANE_BUILD)/synth/rse_lane.v
	mkdir -p $(@D)
	cp $< $@

$(LANE_RESULTS)/1_2_yosys.sdc: flow/lane/rse_lane.flow.sdc $(LANE_SDC)
	mkdir -p $(@D)
	cp $< $@

# The flow's own rules know its scripts but not our settings and hooks: a stage whose hook
# changed is removed, so that the flow runs again from there.
LANE_HOOKS := 2_1_floorplan:flow/lane/config.mk 2_1_floorplan:flow/lane/pins.tcl \
  2_1_floorplan:flow/lane/dont_use.tcl 2_1_floorplan:flow/lane/scan_swap.tcl \
  2_2_floorplan_macro:flow/lane/macros.tcl 2_3_floorplan_tapcell:flow/lane/pockets.tcl \
  2_4_floorplan_pdn:flow/lane/pdn.tcl 3_1_place_gp_skip_io:flow/lane/scan_stitch.tcl \
  4_1_cts:flow/lane/cts.mk 4_1_cts:flow/lane/cts_repair.tcl \
  5_1_grt:flow/lane/route.mk 5_1_grt:flow/lane/grt_repair.tcl 5_1_grt:flow/lane/grt_layers.tcl \
  5_2_route:flow/lane/route_close.tcl 5_2_route:tools/lane_routed_repair.tcl
LANE_STALE = for hook in $(LANE_HOOKS); do \
  stage=$(LANE_RESULTS)/$${hook%%:*}.odb; [ -f $$stage ] && [ $${hook\#*:} -nt $$stage ] && rm -f $$stage; true; done
LANE_PLACE_FILES := flow/lane/config.mk flow/lane/pins.tcl flow/lane/dont_use.tcl flow/lane/scan_swap.tcl \
  flow/lane/macros.tcl flow/lane/pockets.tcl flow/lane/pdn.tcl flow/lane/scan_stitch.tcl

# Floorplan, macros, taps, power grid and the scan swap
lane-floorplan: $(LANE_RESULTS)/2_floorplan.odb

$(LANE_RESULTS)/2_floorplan.odb: $(LANE_RESULTS)/1_2_yosys.v $(LANE_RESULTS)/1_2_yosys.sdc $(LANE_PLACE_FILES)
	$(LANE_STALE)
	$(LANE_FLOW) floorplan

# Global placement, scan stitching, repair and detailed placement, then timing repair
lane-place: $(LANE_BUILD)/rse_lane.placed.def

# The clock tree step reads 3_place.odb, which the flow copies from the detailed placement
# ahead of the timing repair; the repaired placement is put there instead.
$(LANE_RESULTS)/3_6_place_repair_timing.odb: $(LANE_RESULTS)/2_floorplan.odb $(LANE_PLACE_FILES)
	$(LANE_STALE)
	$(LANE_FLOW) place place_repair_timing
	cp $@ $(LANE_RESULTS)/3_place.odb

$(LANE_BUILD)/rse_lane.placed.def: $(LANE_RESULTS)/3_6_place_repair_timing.odb flow/lane/report_place.tcl flow/lane/check_sdc.tcl $(LANE_SDC)
	$(LANE_FLOW) vars > /dev/null
	$(LANE_VARS) LANE_STAGE=3_6_place_repair_timing LANE_OUT=$(LANE_BUILD)/rse_lane.placed \
	  $(PNR) flow/lane/report_place.tcl > $(LANE_LOGS)/lane_place_report.log 2>&1 \
	  || { tail -30 $(LANE_LOGS)/lane_place_report.log; exit 1; }
	grep -E '^lane ' $(LANE_LOGS)/lane_place_report.log
	$(LANE_VARS) LANE_STAGE=3_6_place_repair_timing $(PNR) flow/lane/check_sdc.tcl > $(LANE_LOGS)/lane_check_sdc.log 2>&1 \
	  || { rm -f $@; grep -E '^lane|ERROR' $(LANE_LOGS)/lane_check_sdc.log; exit 1; }
	grep -E '^lane ' $(LANE_LOGS)/lane_check_sdc.log

# Timing, sizes and clock arrivals of a stage after the tree: $(call lane_report,STAGE,SDC,PARASITICS)
lane_report = $(LANE_VARS) LANE_STAGE=$(1) LANE_STAGE_SDC=$(2) LANE_PARASITICS=$(3) \
  $(PNR) flow/lane/report_timing.tcl > $(LANE_LOGS)/lane_$(1)_report.log 2>&1 \
  || { tail -30 $(LANE_LOGS)/lane_$(1)_report.log; exit 1; }; \
  grep -E '^lane ' $(LANE_LOGS)/lane_$(1)_report.log | tee $@

.PHONY: lane-cts lane-grt lane-route lane-gds lane-views lane-final

# Clock tree, the constraints read again on it, and repair at both corners
lane-cts: $(LANE_BUILD)/rse_lane.cts.txt

$(LANE_RESULTS)/4_cts.odb: $(LANE_RESULTS)/3_6_place_repair_timing.odb flow/lane/cts.mk flow/lane/cts_repair.tcl \
  flow/lane/rse_lane.flow.sdc $(LANE_SDC)
	$(LANE_STALE)
	$(LANE_FLOW) cts

$(LANE_BUILD)/rse_lane.cts.txt: $(LANE_RESULTS)/4_cts.odb flow/lane/report_timing.tcl
	$(LANE_FLOW) vars > /dev/null
	$(call lane_report,4_cts,4_cts.sdc,placement)

# Global route with its repair, judged before the detailed route starts
lane-grt: $(LANE_BUILD)/rse_lane.grt.txt

$(LANE_RESULTS)/5_1_grt.odb: $(LANE_RESULTS)/4_cts.odb flow/lane/route.mk flow/lane/grt_repair.tcl flow/lane/grt_layers.tcl
	$(LANE_STALE)
	$(LANE_FLOW) grt

$(LANE_BUILD)/rse_lane.grt.txt: $(LANE_RESULTS)/5_1_grt.odb flow/lane/report_timing.tcl
	$(LANE_FLOW) vars > /dev/null
	$(call lane_report,5_1_grt,5_1_grt.sdc,global_routing)

# Detailed route, antenna repair and fill, timed on extracted parasitics
lane-route: $(LANE_BUILD)/rse_lane.route.txt

$(LANE_RESULTS)/5_route.odb: $(LANE_RESULTS)/5_1_grt.odb flow/lane/route_close.tcl tools/lane_routed_repair.tcl
	$(LANE_STALE)
	$(LANE_FLOW) route

$(LANE_BUILD)/rse_lane.route.txt: $(LANE_RESULTS)/5_route.odb flow/lane/report_timing.tcl
	$(LANE_FLOW) vars > /dev/null
	$(call lane_report,5_route,5_route.sdc,extracted)

# Final database, netlist, parasitics and the merged GDS
lane-gds: $(LANE_BUILD)/rse_lane.gds

$(LANE_RESULTS)/6_final.gds: $(LANE_RESULTS)/5_route.odb
	$(LANE_FLOW) finish

$(LANE_BUILD)/rse_lane.gds: $(LANE_RESULTS)/6_final.gds flow/lane/gds_names.py
	cp $(LANE_RESULTS)/6_final.def $(LANE_BUILD)/rse_lane.final.def
	cp $(LANE_RESULTS)/6_final.v $(LANE_BUILD)/rse_lane.final.v
	cp $(LANE_RESULTS)/6_final.spef $(LANE_BUILD)/rse_lane.spef
	klayout -zz -r flow/lane/gds_names.py -rd source=$< -rd target=$(@:.gds=.part.gds)
	mv $(@:.gds=.part.gds) $@

# Views for the top: the abstract and a timing view for each corner, each corner in a session
# of its own so that no view takes another corner's delays
# The views are written after the lane's sign-off, from its extraction of each corner, so
# that the top reads the lane as sign-off timed it. A missing sign-off run stops them.
LANE_SIGNOFF := $(CURDIR)/build/signoff/rse_lane
LANE_VIEWS := $(foreach corner,slow typical fast,$(LANE_BUILD)/rse_lane_$(corner).lib)
lane_view_spef = $(LANE_SIGNOFF)/parasitics/$(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT)).spef
lane-views: $(LANE_VIEWS) $(LANE_BUILD)/rse_lane.lef

.SECONDEXPANSION:
$(LANE_BUILD)/rse_lane_%.lib: $(LANE_BUILD)/rse_lane.gds $$(call lane_view_spef,$$*) flow/lane/views.tcl \
  flow/lane/rse_lane.flow.sdc $(LANE_SDC)
	$(LANE_VARS) LANE_VIEW_CORNER=$* LANE_VIEW_DIR=$(LANE_BUILD) LANE_VIEW_SPEF=$(call lane_view_spef,$*) \
	  $(PNR) flow/lane/views.tcl > $(LANE_LOGS)/lane_view_$*.log 2>&1 \
	  || { tail -20 $(LANE_LOGS)/lane_view_$*.log; exit 1; }

$(LANE_BUILD)/rse_lane.lef: $(LANE_BUILD)/rse_lane_slow.lib

# Everything from the tree to the GDS; the views follow the lane's sign-off
lane-final: lane-cts lane-grt lane-route lane-gds

# Project checks of the placed lane, with the chain count of the shared package
LANE_CHAINS := $(shell git show HEAD:rtl/rse_pkg.sv | sed -n 's/.*LANE_CHAINS *= *\([0-9]*\).*/\1/p')

lane-check: $(LANE_BUILD)/rse_lane.placed.def
	python3 scripts/check_floorplan.py $< --config flow/lane/config.mk --chains $(LANE_CHAINS) \
	  $(foreach lef,$(LANE_LEFS),--lef $(lef))

# Equivalence of the placed netlist (scan stitched, taps left out) with the RTL
lane-equiv: $(LANE_BUILD)/rse_lane.placed.def
	mkdir -p $(LANE_BUILD)/equiv
	$(SYNTH_REFERENCE) --top rse_lane $(foreach lib,$(LANE_SYNTH_LIBS),--lib $(lib)) \
	  $(foreach macro,$(LANE_MACROS),--blackbox $(macro)) --remove-port scan_out \
	  -o $(LANE_BUILD)/equiv/reference.v $(LANE_RTL)
	$(EQUIV) $(LANE_BUILD)/equiv/run rse_lane $(LANE_BUILD)/equiv/reference.v \
	  $(LANE_BUILD)/rse_lane.placed.v $(LANE_BUILD)/synth/stages $(LANE_SYNTH_LIBS)

LANE_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(foreach macro,$(LANE_MACROS),$(ASAP7)/lef/$(macro).lef)

# Layout pictures from the placed and the final DEF
lane-picture: $(LANE_BUILD)/rse_lane.placed.png $(LANE_BUILD)/rse_lane.routed.png

$(LANE_BUILD)/rse_lane.placed.png: $(LANE_BUILD)/rse_lane.placed.def flow/lane/picture.tcl
	LANE_DEF=$< LANE_PNG=$@ LANE_LEFS='$(LANE_LEFS)' \
	  $(PICTURE) flow/lane/picture.tcl

$(LANE_BUILD)/rse_lane.routed.png: $(LANE_BUILD)/rse_lane.gds flow/lane/picture.tcl
	LANE_DEF=$(LANE_BUILD)/rse_lane.final.def LANE_PNG=$@ LANE_LEFS='$(LANE_LEFS)' LANE_ROUTED=1 \
	  $(PICTURE) flow/lane/picture.tcl

# What CI runs for the lane: placement with its checks, then equivalence
lane-ci: lane-place lane-check lane-equiv
