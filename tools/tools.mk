# SYNTHESIS
# Slow-corner libraries of every threshold flavour; the first read sets the
# units and the macro's view comes last.
SYNTH_THREADS ?= 8
SYNTH_EFFORT ?= medium
SYNTH_VT ?= LVT RVT SLVT
SYNTH_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
SYNTH_LIBS = $(foreach vt,$(SYNTH_VT), \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(SYNTH_LIB_DIR)/fakeregfile_128x64.lib
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1*

# The caller gives the netlist's folder.
synth_command = SYNTH_TOP='$(TOP)' \
  SYNTH_FILES='$(RTL_FILES)' \
  SYNTH_INCLUDES='$(RTL_INCLUDES)' \
  SYNTH_DEFINES='$(RTL_DEFINES)' \
  SYNTH_SDC='$(FCTX_SDC)' \
  SYNTH_SDC_DIR='$(SDC_HELPER_DIR)' \
  SYNTH_LIBS='$(strip $(SYNTH_LIBS))' \
  SYNTH_TECH_LEF='$(TECH_LEF)' \
  SYNTH_LEFS='$(CELL_LEFS) $(MACRO_LEF)' \
  SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
  SYNTH_KEEP_MODULES='$(KEEP_MODULES)' \
  SYNTH_EFFORT='$(SYNTH_EFFORT)' \
  SYNTH_THREADS='$(SYNTH_THREADS)' \
  SYNTH_OUT_DIR='$(1)' \
  gatesyn tools/synth.tcl

# LAYOUT
# The stock flow runs on the layout tool, which takes OpenROAD's commands.
LAYOUT_EXE = /usr/local/bin/laypnr
layout_command = $(LAYOUT_EXE) -exit -no_init -threads $(LAYOUT_THREADS) $(1)

# LAYOUT AFTER PLACEMENT
# The tree builder's own limits, which OpenROAD's lacks: the trees keep half
# of the 80 ps of skew, the rest being for the SRAM clock pins clocked one
# level early, and aim at 55 ps of slew at the slow corner, under the 60 ps
# limit at the typical one.
export FCTX_TOOL_CTS_ARGS = -max_skew 40 -max_slew 55
# laypnr's commands that the global-routing hook sources.
export FCTX_TOOL_GLOBAL_ROUTE_TCL = $(CURDIR)/tools/global_route.tcl
# laypnr's repair on extracted wires, which the detailed-routing hook sources.
export FCTX_TOOL_ROUTED_REPAIR_TCL = $(CURDIR)/tools/routed_repair.tcl
# Lines of laypnr's stage logs that the make targets print: the tree's
# latency and skew, overflow and the tightest area, and the router's markers.
layout_log_cts = CTS-0901
layout_log_grt = GRT-9010|GRT-9011
layout_log_route = Violations left|Total wire length =

# PICTURES AND OWN CHECKS (OpenROAD)
openroad_command = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads 4 $(1)

# HAND-OFF VIEWS
# The layout tool writes the netlists, the abstract and the timing models
# from its own database, and OpenSTA reads the views back. Both run on at
# most four threads here.
VIEWS_THREADS ?= 4
views_layout_command = $(LAYOUT_EXE) -exit -no_init -threads $(VIEWS_THREADS) $(1)
sta_command = sta -exit -no_init -threads $(VIEWS_THREADS) $(1)

# EQUIVALENCE
# The reference is the RTL as flat word-level cells, with the macros as boxes
# and without the ports that the caller names. The caller gives its path.
equiv_reference_command = gatesyn ref --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBS)) \
  $(addprefix --blackbox ,$(EQUIV_BOXES)) $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
  $(addprefix -I ,$(RTL_INCLUDES)) $(addprefix -D ,$(RTL_DEFINES)) \
  --threads 4 --findings $(1).findings -o $(1) $(RTL_FILES)

# Synthesis stages guide the search for register pairs.
EQUIV_HINTS = $(SYNTH_DIR)/stages

# The job is tools/equiv.yaml with the synthesis libraries added. The checker
# refuses a path through a link and inputs in its own folder, so the caller
# gives a real folder whose inputs/ holds the designs and hints.
EQUIV_EXE = eqcheck
EQUIV_WALL_LIMIT = 360
comma := ,
empty :=
space := $(empty) $(empty)
equiv_job = { cat tools/equiv.yaml; \
  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(strip $(SYNTH_LIBS)),'$(lib)'))]"; } > $(1)/job.yaml
equiv_command = (cd $(1) && timeout --kill-after=10 $(EQUIV_WALL_LIMIT) $(EQUIV_EXE) --config job.yaml > run.log 2>&1)
equiv_verdict = sed -n 's/.*Verdict: //p' $(1)/run.log

# Exit 0 is a proof and 1 a difference. Any other status (no answer within
# the budget, refused inputs, a failed run) is neither.
EQUIV_PROVED = 0
EQUIV_DIFFERENT = 1

# SIMULATION
# Four-state event simulation, compiled and run in one call, which exits
# non-zero on $error, $fatal or a failed assertion. A netlist runs with the
# kit's cell models without their specify blocks. The caller gives the top
# module, the sources and the log, and may give a seed in place of SIM_SEED.
SIM_EXE = poppy
SIM_THREADS = 4
SIM_SEED ?= 1
sim_command = $(SIM_EXE) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps \
  --seed $(or $(4),$(SIM_SEED)) --top $(1) $(2) > $(3) 2>&1
netlist_sim_command = $(call sim_command,$(1),-nospecify $(2),$(3),$(4))

# The same with every register and memory of one module's instances started
# from values drawn from a seed, in two states, and the rest in four. The
# caller gives the top module, that module, the seed, the sources and the log.
random_start_sim_command = $(call sim_command,$(1),--two-state=random:$(3) --two-state-module $(2) $(4),$(5),$(3))
# what the simulator prints for a failed immediate assertion
SIM_ASSERTION_FAILED := ProcAssertFail
