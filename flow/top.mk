# Top level: synthesis, floorplan and placement, with its checks.
# Included by the top Makefile from the repository root; outputs go under build/rse_top/.
include tools/tools.mk

TOP_BUILD := $(CURDIR)/build/rse_top
TOP_RESULTS := $(TOP_BUILD)/results/asap7/rse_top/base
TOP_LOGS := $(TOP_BUILD)/logs/asap7/rse_top/base
TOP_REPORTS := $(TOP_BUILD)/reports/asap7/rse_top/base
TOP_THREADS ?= 6
ASAP7 := $(FLOW_HOME)/platforms/asap7

# Only what is committed is built: synthesis reads the RTL of the last commit, unpacked under the
# build folder, whatever the working tree holds. The lane's RTL is read only to declare its ports.
TOP_COMMIT ?= $(shell git rev-parse HEAD)
TOP_SNAPSHOT := $(TOP_BUILD)/rtl_commit
TOP_RTL_FILES := rtl/rse_pkg.sv rtl/lane/rse_lane_pkg.sv \
  $(filter %.sv,$(shell git ls-tree -r --name-only $(TOP_COMMIT) rtl/common rtl/top)) \
  rtl/rse_lane.sv rtl/rse_top.sv
TOP_RTL := $(addprefix $(TOP_SNAPSHOT)/,$(TOP_RTL_FILES))
TOP_RTL_KEY := $(shell git ls-tree $(TOP_COMMIT) -- $(TOP_RTL_FILES) | sha1sum | cut -c1-12)
TOP_SDC := constraints/rse_top.func.sdc constraints/rse_top.shift.sdc

# Lane views: the lane's own once it is routed, else an early abstract made here from the
# lane's latest database.
TOP_LANE_VIEW ?= $(if $(wildcard $(CURDIR)/build/rse_lane/rse_lane.lef),$(CURDIR)/build/rse_lane,$(TOP_BUILD)/lane_view)

# The file names the views in use with their checksums, and is rewritten when either changes, so
# that synthesis and the layout follow a switch between the two or a new set of views. The top
# never builds the lane's own views: their rules rerun the lane from its RTL.
TOP_LANE_STAMP := $(TOP_BUILD)/lane_view.path
TOP_LANE_SUMS = echo "$(TOP_LANE_VIEW)"; cd $(TOP_LANE_VIEW) 2>/dev/null && md5sum rse_lane.lef rse_lane_*.lib 2>/dev/null
$(shell mkdir -p $(TOP_BUILD); [ "$$($(TOP_LANE_SUMS))" = "$$(cat $(TOP_LANE_STAMP) 2>/dev/null)" ] || { $(TOP_LANE_SUMS); } > $(TOP_LANE_STAMP))
TOP_LANE_BUILT := $(if $(filter $(TOP_BUILD)/lane_view,$(TOP_LANE_VIEW)),$(TOP_LANE_VIEW)/rse_lane_slow.lib)
TOP_LANE_RESULTS := $(CURDIR)/build/rse_lane/results/asap7/rse_lane/base
TOP_LANE_SOURCE ?= $(firstword $(wildcard $(TOP_LANE_RESULTS)/3_place.odb $(TOP_LANE_RESULTS)/2_floorplan.odb))
TOP_LANE_MACROS := $(foreach macro,fakeram7_64x256 fakeram7_64x28,$(ASAP7)/lib/NLDM/$(macro).lib)

# Cell libraries of each corner, in the thresholds that the layout uses.
top_libs = $(foreach vt,LVT RVT,\
  $(foreach kind,AO OA SIMPLE,$(ASAP7)/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
TOP_SLOW_LIBS := $(call top_libs,SS)
TOP_FAST_LIBS := $(call top_libs,FF)

# DFFHQx4 has no scan twin, and the platform's own list is replaced from the command line.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_FLOW = $(FLOW) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk WORK_HOME=$(TOP_BUILD) \
  FLOW_VARIANT=base NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS='$(TOP_DONT_USE)' \
  LANE_VIEW_DIR=$(TOP_LANE_VIEW) TOP_HOLD_ARGS='$(PNR_HOLD_ARGS)' \
  TOP_REPAIR_SETTINGS=$(TOOLS_DIR)/top_repair.tcl TOP_ROUTED_REPAIR=$(TOOLS_DIR)/top_routed_repair.tcl \
  TOP_INPUT_REPAIR=$(TOOLS_DIR)/top_input_repair.tcl TOP_LATE_REPAIR=$(TOOLS_DIR)/top_late_repair.tcl \
  -o $(TOP_RESULTS)/1_1_yosys_canonicalize.rtlil

# Scripts of our own run with the flow's variables, as its steps do.
TOP_VARS = set -a; . $(TOP_BUILD)/objects/asap7/rse_top/base/vars.sh; SCRIPTS_DIR=$(FLOW_HOME)/scripts; set +a;

TOP_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TOP_LANE_VIEW)/rse_lane.lef

.PHONY: top-lane-view top-synth top-floorplan top-place top-check top-picture top-picture-routed top-ci

# Early lane abstract
top-lane-view: $(TOP_BUILD)/lane_view/rse_lane.lef

$(TOP_BUILD)/lane_view/rse_lane.lef: $(TOP_LANE_SOURCE) constraints/rse_lane.func.sdc flow/top/lane_abstract.tcl
	mkdir -p $(@D)
	LANE_ABSTRACT_DB=$(TOP_LANE_SOURCE) LANE_ABSTRACT_SDC=constraints/rse_lane.func.sdc \
	  LANE_ABSTRACT_OUT=$(@D) LANE_ABSTRACT_CORNER=fast PLATFORM_DIR=$(ASAP7) \
	  LANE_ABSTRACT_LIBS='$(TOP_FAST_LIBS) $(TOP_LANE_MACROS)' \
	  $(PNR) flow/top/lane_abstract.tcl > $(@D)/fast.log 2>&1 || { tail -20 $(@D)/fast.log; exit 1; }
	LANE_ABSTRACT_DB=$(TOP_LANE_SOURCE) LANE_ABSTRACT_SDC=constraints/rse_lane.func.sdc \
	  LANE_ABSTRACT_OUT=$(@D) LANE_ABSTRACT_CORNER=slow PLATFORM_DIR=$(ASAP7) \
	  LANE_ABSTRACT_LIBS='$(TOP_SLOW_LIBS) $(TOP_LANE_MACROS)' \
	  $(PNR) flow/top/lane_abstract.tcl > $(@D)/slow.log 2>&1 || { tail -20 $(@D)/slow.log; exit 1; }
	echo "$(TOP_LANE_SOURCE)" > $(@D)/source.txt

$(TOP_BUILD)/lane_view/rse_lane_slow.lib $(TOP_BUILD)/lane_view/rse_lane_fast.lib: $(TOP_BUILD)/lane_view/rse_lane.lef

# RTL of the last commit, unpacked again only when one of the top's files has changed, so that
# commits elsewhere cost no synthesis.
$(TOP_SNAPSHOT)/$(TOP_RTL_KEY).key:
	rm -rf $(TOP_SNAPSHOT)
	mkdir -p $(TOP_SNAPSHOT)
	git archive $(TOP_COMMIT) rtl | tar -x -C $(TOP_SNAPSHOT)
	touch $@

# Synthesis, with each lane a black box timed by its slow view
top-synth: $(TOP_BUILD)/synth/rse_top.v

$(TOP_BUILD)/synth/rse_top.v: $(TOP_SNAPSHOT)/$(TOP_RTL_KEY).key constraints/rse_top.func.sdc tools/synth.tcl \
  $(TOP_LANE_BUILT) $(TOP_LANE_STAMP)
	mkdir -p $(@D)
	SYNTH_SOURCES='$(TOP_RTL)' \
	SYNTH_LIBERTY='$(TOP_SLOW_LIBS) $(TOP_LANE_VIEW)/rse_lane_slow.lib' SYNTH_DONT_USE='$(TOP_DONT_USE)' \
	SYNTH_BLACKBOXES='rse_lane' SYNTH_SDC_DIR=/opt/signoff \
	$(SYNTH) rse_top $(@D) constraints/rse_top.func.sdc $(TOP_THREADS) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]|SDC-00' $(@D)/synth.log || true

# The flow starts from the synthesized netlist; its own synthesis step is never run.
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_BUILD)/synth/rse_top.v
	mkdir -p $(@D)
	cp $< $@

$(TOP_RESULTS)/1_2_yosys.sdc: flow/top/rse_top.flow.sdc $(TOP_SDC)
	mkdir -p $(@D)
	cp $< $@

# The flow's own rules know its scripts but not our settings and hooks, so a stage whose
# hook is newer than its database is removed, and the flow runs again from there.
TOP_HOOKS := 2_1_floorplan:flow/top/config.mk 2_1_floorplan:flow/top/pins.tcl \
  2_1_floorplan:flow/top/tracks.tcl 2_1_floorplan:flow/lane/dont_use.tcl \
  2_1_floorplan:flow/lane/scan_swap.tcl 2_2_floorplan_macro:flow/top/lanes.tcl \
  2_4_floorplan_pdn:flow/top/pdn.tcl 2_4_floorplan_pdn:flow/top/power_stacks.tcl \
  3_3_place_gp:flow/top/scan_stitch.tcl
TOP_FLOW_FILES := $(sort $(foreach hook,$(TOP_HOOKS),$(lastword $(subst :, ,$(hook))))) flow/top/rse_top.flow.sdc
TOP_LATE_HOOKS := 4_1_cts:flow/top/cts.mk 4_1_cts:flow/top/gate_split.tcl 4_1_cts:flow/top/cts_repair.tcl \
  4_1_cts:tools/top_repair.tcl 5_1_grt:flow/top/route.mk 5_1_grt:flow/top/grt_repair.tcl \
  5_1_grt:flow/top/grt_layers.tcl 5_2_route:flow/top/route_close.tcl \
  5_2_route:tools/top_routed_repair.tcl 5_2_route:tools/top_input_repair.tcl \
  5_2_route:tools/top_late_repair.tcl
TOP_STALE = for hook in $(TOP_HOOKS) $(TOP_LATE_HOOKS); do \
  stage=$(TOP_RESULTS)/$${hook%%:*}.odb; [ -f $$stage ] && [ $${hook\#*:} -nt $$stage ] && rm -f $$stage; true; done

# Floorplan: tracks, pins, lanes, taps, power grid and the scan swap
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(TOP_FLOW_FILES)
	$(TOP_STALE)
	$(TOP_FLOW) floorplan

# Global placement, scan stitching, repair and detailed placement, then timing repair
top-place: $(TOP_BUILD)/rse_top.placed.def

# The clock tree step reads 3_place.odb, which the flow copies from the detailed placement
# ahead of the timing repair; the repaired placement is put there instead.
$(TOP_RESULTS)/3_6_place_repair_timing.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_FLOW_FILES)
	$(TOP_STALE)
	$(TOP_FLOW) place place_repair_timing
	cp $@ $(TOP_RESULTS)/3_place.odb

$(TOP_BUILD)/rse_top.placed.def: $(TOP_RESULTS)/3_6_place_repair_timing.odb flow/top/report_place.tcl flow/top/check_sdc.tcl $(TOP_SDC)
	$(TOP_FLOW) vars > /dev/null
	$(TOP_VARS) TOP_STAGE=3_6_place_repair_timing TOP_OUT=$(TOP_BUILD)/rse_top.placed \
	  $(PNR) flow/top/report_place.tcl > $(TOP_LOGS)/top_place_report.log 2>&1 \
	  || { tail -30 $(TOP_LOGS)/top_place_report.log; exit 1; }
	grep -E '^top ' $(TOP_LOGS)/top_place_report.log
	$(TOP_VARS) TOP_STAGE=3_6_place_repair_timing $(PNR) flow/top/check_sdc.tcl > $(TOP_LOGS)/top_check_sdc.log 2>&1 \
	  || { rm -f $@; grep -E '^top|ERROR' $(TOP_LOGS)/top_check_sdc.log; exit 1; }
	grep -E '^top ' $(TOP_LOGS)/top_check_sdc.log

# Project checks of the placed top: reserved M7 tracks, channels and edge gaps
top-check: $(TOP_BUILD)/rse_top.placed.def
	openroad -python -exit scripts/check_m7_tracks.py $< $(foreach lef,$(TOP_LEFS),--lef $(lef))
	python3 scripts/check_channels.py $< --lef $(TOP_LANE_VIEW)/rse_lane.lef

# Layout pictures from the placed and the final DEF
top-picture: $(TOP_BUILD)/rse_top.placed.png
top-picture-routed: $(TOP_BUILD)/rse_top.routed.png

# The viewer leaves out cells smaller than a pixel, so the layout is drawn 1280 pixels wide and
# scaled down to 640 with a small palette.
$(TOP_BUILD)/rse_top.placed.png: $(TOP_BUILD)/rse_top.placed.def flow/top/picture.tcl
	TOP_DEF=$< TOP_PNG=$(TOP_BUILD)/rse_top.placed.full.png TOP_LEFS='$(TOP_LEFS)' $(PICTURE) flow/top/picture.tcl
	convert $(TOP_BUILD)/rse_top.placed.full.png -resize 640x -colors 32 PNG8:$@

# What CI runs for the top: placement with its checks
top-ci: top-place top-check

# Timing, sizes and clock arrivals of a stage after the tree: $(call top_report,STAGE,SDC,PARASITICS)
top_report = $(TOP_VARS) TOP_STAGE=$(1) TOP_STAGE_SDC=$(2) TOP_PARASITICS=$(3) \
  $(PNR) flow/top/report_timing.tcl > $(TOP_LOGS)/top_$(1)_report.log 2>&1 \
  || { tail -30 $(TOP_LOGS)/top_$(1)_report.log; exit 1; }; \
  grep -E '^top ' $(TOP_LOGS)/top_$(1)_report.log | tee $@

.PHONY: top-cts top-grt top-route top-gds top-final

# Clock tree, the constraints read again on it, and repair at both corners
top-cts: $(TOP_BUILD)/rse_top.cts.txt

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_6_place_repair_timing.odb flow/top/cts.mk flow/top/gate_split.tcl flow/top/cts_repair.tcl \
  tools/top_repair.tcl
	$(TOP_STALE)
	$(TOP_FLOW) cts

$(TOP_BUILD)/rse_top.cts.txt: $(TOP_RESULTS)/4_cts.odb flow/top/report_timing.tcl
	$(TOP_FLOW) vars > /dev/null
	$(call top_report,4_cts,4_cts.sdc,placement)

# Global route with its repair, judged before the detailed route starts
top-grt: $(TOP_BUILD)/rse_top.grt.txt

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb flow/top/route.mk flow/top/grt_repair.tcl flow/top/grt_layers.tcl
	$(TOP_STALE)
	$(TOP_FLOW) grt

$(TOP_BUILD)/rse_top.grt.txt: $(TOP_RESULTS)/5_1_grt.odb flow/top/report_timing.tcl
	$(TOP_FLOW) vars > /dev/null
	$(call top_report,5_1_grt,5_1_grt.sdc,global_routing)

# Detailed route and filler cells, timed on extracted parasitics
top-route: $(TOP_BUILD)/rse_top.route.txt

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb flow/top/route_close.tcl tools/top_routed_repair.tcl \
  tools/top_input_repair.tcl tools/top_late_repair.tcl
	$(TOP_STALE)
	$(TOP_FLOW) route

$(TOP_BUILD)/rse_top.route.txt: $(TOP_RESULTS)/5_route.odb flow/top/report_timing.tcl
	$(TOP_FLOW) vars > /dev/null
	$(call top_report,5_route,5_route.sdc,extracted)

# Hold ECO on the routed database, as a flow variant of its own
TOP_ECO_RESULTS := $(TOP_BUILD)/results/asap7/rse_top/eco
TOP_ECO_LOGS := $(TOP_BUILD)/logs/asap7/rse_top/eco
TOP_ECO_REPORTS := $(TOP_BUILD)/reports/asap7/rse_top/eco
TOP_ECO_FLOW = $(subst FLOW_VARIANT=base,FLOW_VARIANT=eco,$(TOP_FLOW))

$(TOP_ECO_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_route.odb flow/top/eco_hold.tcl
	mkdir -p $(TOP_ECO_RESULTS) $(TOP_ECO_LOGS) $(TOP_ECO_REPORTS)
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/5_route.sdc
	$(TOP_VARS) TOP_ECO_RESULTS=$(TOP_ECO_RESULTS) TOP_ECO_REPORTS=$(TOP_ECO_REPORTS) \
	  $(PNR) flow/top/eco_hold.tcl > $(TOP_ECO_LOGS)/5_4_eco_hold.log 2>&1 \
	  || { tail -30 $(TOP_ECO_LOGS)/5_4_eco_hold.log; exit 1; }
	grep '^hold eco' $(TOP_ECO_LOGS)/5_4_eco_hold.log

# Final database, netlist and parasitics, and the GDS with the lanes' merged in, from the ECO
top-gds: $(TOP_BUILD)/rse_top.gds

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/5_route.odb flow/top/final_rc.tcl $(wildcard $(TOP_LANE_VIEW)/rse_lane.gds)
	$(TOP_ECO_FLOW) do-finish do-gds

$(TOP_BUILD)/rse_top.gds: $(TOP_ECO_RESULTS)/6_final.gds
	cp $(TOP_ECO_RESULTS)/6_final.def $(TOP_BUILD)/rse_top.final.def
	cp $(TOP_ECO_RESULTS)/6_final.v $(TOP_BUILD)/rse_top.final.v
	cp $< $@

# Reserved M7 tracks on the routed wires
top-final: top-cts top-grt top-route top-gds
	openroad -python -exit scripts/check_m7_tracks.py $(TOP_BUILD)/rse_top.final.def $(foreach lef,$(TOP_LEFS),--lef $(lef))

$(TOP_BUILD)/rse_top.routed.png: $(TOP_BUILD)/rse_top.gds flow/top/picture.tcl
	TOP_DEF=$(TOP_BUILD)/rse_top.final.def TOP_PNG=$(TOP_BUILD)/rse_top.routed.full.png TOP_LEFS='$(TOP_LEFS)' TOP_ROUTED=1 \
	  $(PICTURE) flow/top/picture.tcl
	convert $(TOP_BUILD)/rse_top.routed.full.png -resize 640x -colors 32 PNG8:$@

# Static drop with each lane's power spread over its straps, from sign-off's power table
# (scripts/top_drop.tcl says why this stands beside sign-off's own drop check)
TOP_DROP_OUT := $(CURDIR)/build/drop
TOP_DROP_POWER ?= build/signoff/rse_top/power/instances.tsv
TOP_DROP_LANE_REPORT ?= build/signoff/rse_lane/report.json
TOP_DROP_SOURCES ?= signoff/rse_top.bumps.toml
TOP_DROP_LIMIT ?= 1.7
top_drop = DROP_DEF=$(TOP_BUILD)/rse_top.final.def DROP_LEFS='$(TOP_LEFS)' DROP_POWER=$(TOP_DROP_POWER) \
  DROP_BLOCK_MW=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' $(TOP_DROP_LANE_REPORT)) \
  DROP_SOURCES=$(1) DROP_NET=$(2) DROP_LIMIT_PCT=$(TOP_DROP_LIMIT) DROP_OUT=$(3) \
  openroad -no_splash -exit scripts/top_drop.tcl > $(3)/$(2).log 2>&1; status=$$?; grep -E '^drop' $(3)/$(2).log; \
  [ $$status -eq 0 ]

.PHONY: top-drop top-drop-refuses
top-drop:
	mkdir -p $(TOP_DROP_OUT)
	$(call top_drop,$(TOP_DROP_SOURCES),VDD,$(TOP_DROP_OUT))
	$(call top_drop,$(TOP_DROP_SOURCES),VSS,$(TOP_DROP_OUT))

# A supply fed at one bump must fail
top-drop-refuses:
	mkdir -p $(TOP_DROP_OUT)/refuses
	sh tests/cases/top_drop_one_bump.sh $(TOP_DROP_SOURCES) $(TOP_DROP_OUT)/refuses/one_bump.toml
	if $(call top_drop,$(TOP_DROP_OUT)/refuses/one_bump.toml,VDD,$(TOP_DROP_OUT)/refuses); then \
	  echo "drop check passed a supply fed at one bump"; exit 1; fi
