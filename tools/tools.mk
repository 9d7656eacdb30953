# How each step is run: synthesis, place and route, simulation and equivalence.
# Level makefiles name only the variables below.
ifndef TOOLS_DIR
TOOLS_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

# Synthesis
# $(SYNTH) TOP OUT_DIR SDC THREADS, with SYNTH_SOURCES, SYNTH_LIBERTY, SYNTH_DONT_USE,
# SYNTH_BLACKBOXES and SYNTH_SDC_DIR in the environment. It writes OUT_DIR/TOP.v and the
# stages that guide the equivalence check.
SYNTH = $(SYNTH_TOOL) $(TOOLS_DIR)/synth.tcl

# Reference model of the RTL for the equivalence check
# $(SYNTH_REFERENCE) --top TOP --lib LIB.. -o FILE [--remove-port PORT..] SOURCES..
SYNTH_REFERENCE = $(SYNTH_TOOL) ref

# Synthesis with every module kept as a level, for the size report by unit
# $(SYNTH_UNITS) TOP OUT_DIR SDC THREADS joint|apart, with the SYNTH_* lists of $(SYNTH). It
# writes the hierarchical netlist OUT_DIR/TOP.v, with logic optimised across the units (joint)
# or each unit built on its own (apart).
SYNTH_UNITS = $(SYNTH_TOOL) $(TOOLS_DIR)/unit_synth.tcl

# Place and route
# The flow's Makefile runs the router in place of OpenROAD; OpenROAD itself is kept for
# pictures, since the router draws none.
PNR_EXE := $(shell command -v $(PNR_TOOL))
PNR = $(PNR_EXE) -exit
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(PNR_EXE)
PICTURE = QT_QPA_PLATFORM=offscreen openroad -gui

# Hold repair
# laypnr also pads ends that meet the hold margin narrowly, which put some 1,400 buffers on lane
# scan links that needed none; this keeps it to the ends that miss, as OpenROAD's repair does.
PNR_HOLD_ARGS := -hold_missed_only

# Simulation
# $(SIM) -f FILES.f --top TB --seed N
SIM = $(SIM_TOOL) sim
# Threads for a run and for its compile, so that gate-level runs beside a layout job do not take
# the whole machine
SIM_THREADS := --threads 4 --build-threads 4
# $(call SIM_PARAMETER,NAME,VALUE) overrides a parameter of the bench's top
SIM_PARAMETER = -G$(1)=$(2)
# $(call SIM_RANDOM_START,SEED) starts every register from a value drawn from SEED
SIM_RANDOM_START = -initreg random:$(1)
# $(call SIM_DEFINE,NAME,VALUE) sets a preprocessor define in every source
SIM_DEFINE = +define+$(1)=$(2)

# Equivalence
# $(EQUIV) WORK_DIR TOP REFERENCE NETLIST STAGES LIBS.., proves NETLIST against REFERENCE.
EQUIV = $(TOOLS_DIR)/equiv.sh
endif
