# Tool commands and their settings stand in tools/tools.mk.

TOP := fctx_top
BUILD := build/fctx
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEF := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
KEEP_MODULES := fctx_port
LAYOUT_THREADS := 8

include tools/tools.mk
include tools/views.mk

.PHONY: all synth floorplan place check-floorplan check-floorplan-bad FORCE
all: place

# DESIGN SOURCES
# RTL files and the flow's constraints are read from design.json.
DESIGN_JSON ?= design.json
design_list = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join(d$(1) or []))' 2>/dev/null)
RTL_FILES ?= $(call design_list,["files"])
RTL_INCLUDES ?= $(call design_list,["inc"])
RTL_DEFINES ?= $(call design_list,.get("defines"))
FCTX_SDC ?= $(or $(firstword $(call design_list,["flow"]["sdc"])),constraints/fctx.sdc)
SDC_HELPER_DIR ?= /opt/signoff

# CONTENT STAMPS
# A stage's stamp is rewritten only when the hash of its inputs and settings
# changes, so a stage is redone on new content and not on new dates.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth

synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/inputs.sha: FORCE
	@test -n "$(RTL_FILES)" || { echo "No RTL files: $(DESIGN_JSON) is missing or lists none."; exit 1; }
	$(call stamp,$(RTL_FILES) $(FCTX_SDC) tools/synth.tcl tools/tools.mk,$(TOP) $(RTL_INCLUDES) $(RTL_DEFINES) $(KEEP_MODULES))

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha
	@echo "Synthesis of $(TOP) into $(SYNTH_DIR)"
	@$(call synth_command,$(SYNTH_DIR)) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/cell_counts.txt

# LAYOUT THROUGH PLACEMENT
# The stock flow runs each stage from the hooks and settings in flow/. It is
# started on its do- targets only, since the stamps above decide what is redone.
ORFS_WORK := $(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/fctx/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ORFS_WORK) \
  FCTX_SDC=$(abspath $(FCTX_SDC)) OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(LAYOUT_THREADS)
LAYOUT_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF)

FLOORPLAN_DIR := $(BUILD)/floorplan
FLOORPLAN_INPUTS := flow/config.mk flow/floorplan.tcl flow/pins.tcl flow/macros.tcl flow/taps.tcl \
  flow/pdn.tcl flow/scan_cells.tcl flow/scan_swap.tcl tools/tools.mk

floorplan: $(FLOORPLAN_DIR)/$(TOP).odb

$(FLOORPLAN_DIR)/inputs.sha: $(SYNTH_DIR)/$(TOP).v FORCE
	$(call stamp,$(SYNTH_DIR)/$(TOP).v $(FCTX_SDC) $(FLOORPLAN_INPUTS),)

$(FLOORPLAN_DIR)/$(TOP).odb: $(FLOORPLAN_DIR)/inputs.sha
	mkdir -p $(ORFS_RESULTS)
	cp $(SYNTH_DIR)/$(TOP).v $(ORFS_RESULTS)/1_2_yosys.v
	cp $(FCTX_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	cp $(ORFS_RESULTS)/2_floorplan.odb $@

PLACE_DIR := $(BUILD)/place
PLACE_INPUTS := flow/port_search.tcl flow/port_registers.tcl flow/scan_stitch.tcl flow/export.tcl flow/picture.tcl

place: $(PLACE_DIR)/$(TOP).def

$(PLACE_DIR)/inputs.sha: $(FLOORPLAN_DIR)/$(TOP).odb FORCE
	$(call stamp,$(FLOORPLAN_DIR)/inputs.sha $(PLACE_INPUTS),$(FCTX_SCAN_MAX_LENGTH))

$(PLACE_DIR)/$(TOP).def: $(PLACE_DIR)/inputs.sha
	$(ORFS) do-place
	cp $(ORFS_RESULTS)/3_place.odb $(PLACE_DIR)/$(TOP).odb
	cp $(ORFS_WORK)/reports/asap7/fctx/base/scan_chains.rpt $(PLACE_DIR)/
	@echo "Writing $@, the cell counts and the picture"
	@FCTX_ODB=$(PLACE_DIR)/$(TOP).odb FCTX_DEF=$@.new \
	  FCTX_SYNTH_COUNTS=$(SYNTH_DIR)/cell_counts.txt FCTX_COUNTS=$(PLACE_DIR)/cell_counts.txt \
	  $(call layout_command,flow/export.tcl) > $(PLACE_DIR)/export.log 2>&1
	@FCTX_LEFS='$(LAYOUT_LEFS)' FCTX_DEF=$@.new FCTX_IMAGE=$(PLACE_DIR)/$(TOP).png \
	  $(call openroad_command,flow/picture.tcl) > $(PLACE_DIR)/picture.log 2>&1
	@mv $@.new $@
	@cat $(PLACE_DIR)/cell_counts.txt

# CLOCK TREE, ROUTING AND GDS
# Each stage saves its database here and prints the lines of its log that a
# run record takes. Global routing is a target of its own, so that overflow
# and timing can be judged before the detailed route.
ORFS_LOGS := $(ORFS_WORK)/logs/asap7/fctx/base
stage_time = sed -n 's/^Elapsed time: \([0-9:.]*\).*/$(1): \1 elapsed/p' $(ORFS_LOGS)/$(1).log

CTS_DIR := $(BUILD)/cts
CTS_INPUTS := flow/clock_tree_pre.tcl flow/clock_tree_post.tcl flow/stage_report.tcl

cts: $(CTS_DIR)/$(TOP).def

$(CTS_DIR)/inputs.sha: $(PLACE_DIR)/$(TOP).def FORCE
	$(call stamp,$(PLACE_DIR)/inputs.sha $(CTS_INPUTS),)

$(CTS_DIR)/$(TOP).def: $(CTS_DIR)/inputs.sha
	$(ORFS) do-cts
	cp $(ORFS_RESULTS)/4_cts.odb $(CTS_DIR)/$(TOP).odb
	@FCTX_ODB=$(CTS_DIR)/$(TOP).odb FCTX_DEF=$@ $(call layout_command,flow/write_def.tcl) > $(CTS_DIR)/write_def.log 2>&1
	@grep -E '^clock tree: [0-9]+ cells added|$(layout_log_cts)|worst slack' $(ORFS_LOGS)/4_1_cts.log | tail -12
	@$(call stage_time,4_1_cts)

ROUTE_DIR := $(BUILD)/route
GRT_INPUTS := flow/global_route_pre.tcl flow/global_route_post.tcl $(FCTX_TOOL_GLOBAL_ROUTE_TCL)
ROUTE_INPUTS := flow/detail_route_post.tcl $(FCTX_TOOL_ROUTED_REPAIR_TCL)

grt: $(ROUTE_DIR)/$(TOP)_grt.odb

$(ROUTE_DIR)/grt.sha: $(CTS_DIR)/$(TOP).def FORCE
	$(call stamp,$(CTS_DIR)/inputs.sha $(GRT_INPUTS),)

$(ROUTE_DIR)/$(TOP)_grt.odb: $(ROUTE_DIR)/grt.sha
	$(ORFS) do-5_1_grt
	cp $(ORFS_RESULTS)/5_1_grt.odb $@
	@grep -E '$(layout_log_grt)|worst slack' $(ORFS_LOGS)/5_1_grt.log | tail -10
	@$(call stage_time,5_1_grt)

route: $(ROUTE_DIR)/$(TOP).def

$(ROUTE_DIR)/route.sha: $(ROUTE_DIR)/$(TOP)_grt.odb FORCE
	$(call stamp,$(ROUTE_DIR)/grt.sha $(ROUTE_INPUTS),)

$(ROUTE_DIR)/$(TOP).def: $(ROUTE_DIR)/route.sha
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(ORFS_RESULTS)/5_route.odb $(ROUTE_DIR)/$(TOP).odb
	@FCTX_ODB=$(ROUTE_DIR)/$(TOP).odb FCTX_DEF=$@ $(call layout_command,flow/write_def.tcl) > $(ROUTE_DIR)/write_def.log 2>&1
	@grep -E '$(layout_log_route)|^detailed route:' $(ORFS_LOGS)/5_2_route.log | tail -4
	@$(call stage_time,5_2_route)

# The final database and DEF are written before extraction, which drops the
# router's patches; the GDS is streamed from that DEF.
FINAL_DIR := $(BUILD)/final
FINAL_INPUTS := flow/final_pre.tcl flow/final_post.tcl

final: $(FINAL_DIR)/$(TOP).gds

$(FINAL_DIR)/$(TOP).def: $(FINAL_DIR)/$(TOP).gds ;

$(FINAL_DIR)/inputs.sha: $(ROUTE_DIR)/$(TOP).def FORCE
	$(call stamp,$(ROUTE_DIR)/route.sha $(FINAL_INPUTS),)

$(FINAL_DIR)/$(TOP).gds: $(FINAL_DIR)/inputs.sha
	$(ORFS) do-finish
	$(ORFS) do-gds
	cp $(ORFS_RESULTS)/6_final.odb $(FINAL_DIR)/$(TOP).odb
	cp $(ORFS_RESULTS)/6_final.def $(FINAL_DIR)/$(TOP).def
	cp $(ORFS_RESULTS)/6_final.gds $@
	@grep -E 'worst slack' $(ORFS_LOGS)/6_report.log | tail -8
	@$(call stage_time,6_report)

.PHONY: cts grt route final

# FLOORPLAN AND SCAN CHECK
check_command = FCTX_LEFS='$(LAYOUT_LEFS)' FCTX_DEF=$(1) FCTX_CONFIG=$(2) \
  $(call openroad_command,scripts/check_floorplan.tcl)

check-floorplan: $(PLACE_DIR)/$(TOP).def
	@$(call check_command,$<,flow/config.mk) > $(PLACE_DIR)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(ok|FAIL|check_floorplan)' $(PLACE_DIR)/check_floorplan.log; \
	  test $$status -eq 0 && grep -q '^check_floorplan: all checks passed' $(PLACE_DIR)/check_floorplan.log

# The bad case must be rejected by the check's own findings, not by a crash.
check-floorplan-bad:
	@mkdir -p $(BUILD)
	@if $(call check_command,tests/cases/check_floorplan/bad.def,tests/cases/check_floorplan/bad_config.mk) \
	    > $(BUILD)/check_floorplan_bad.log 2>&1; then \
	  echo "check-floorplan-bad: the bad case passed"; exit 1; \
	else \
	  grep -E '^(FAIL|check_floorplan)' $(BUILD)/check_floorplan_bad.log; \
	  grep -q '^check_floorplan: [0-9]* failures' $(BUILD)/check_floorplan_bad.log || \
	    { echo "check-floorplan-bad: the check did not run"; exit 1; }; \
	  grep -q '^FAIL port registers: fabric in .*(fab0_data\[5\] to u_port0/u_ingress/far_pin_q), 1 over' \
	    $(BUILD)/check_floorplan_bad.log || \
	    { echo "check-floorplan-bad: the far port register was not found"; exit 1; }; \
	  echo "check-floorplan-bad: the bad case was rejected, as it must be"; \
	fi

# EQUIVALENCE
# The placed netlist is written from the database, and a copy without the
# scan outputs is proved against the RTL with scan_en held low. Each run has
# its own folder, whose inputs/ holds the reference, the netlist and the
# synthesis stages, and it runs in the folder's real path past the build link.
EQUIV_DIR := $(BUILD)/equiv
EQUIV_BAD_DIR := $(BUILD)/equiv-bad
EQUIV_BOXES = $(call design_list,["macros"])
SCAN_OUT_PORT := scan_out
EQUIV_REMOVED_PORTS = $(SCAN_OUT_PORT)
PHYSICAL_CELLS := TAPCELL_ASAP7_75t_R

$(EQUIV_DIR)/inputs/netlist.v: $(PLACE_DIR)/$(TOP).def flow/write_netlist.tcl
	@mkdir -p $(@D)
	@FCTX_ODB=$(PLACE_DIR)/$(TOP).odb FCTX_NETLIST=$(EQUIV_DIR)/$(TOP).v FCTX_NETLIST_NO_SCAN=$@ \
	  FCTX_SCAN_OUT=$(SCAN_OUT_PORT) FCTX_PHYSICAL_CELLS='$(PHYSICAL_CELLS)' \
	  $(call layout_command,flow/write_netlist.tcl) > $(EQUIV_DIR)/write_netlist.log 2>&1 || \
	  { tail -5 $(EQUIV_DIR)/write_netlist.log; exit 1; }

$(EQUIV_DIR)/inputs/reference.v: $(SYNTH_DIR)/$(TOP).v
	@mkdir -p $(@D)
	@$(call equiv_reference_command,$@) > $(EQUIV_DIR)/reference.log 2>&1 || \
	  { tail -5 $(EQUIV_DIR)/reference.log; exit 1; }

# The folder of a run gets a fresh copy of the synthesis stages and the job.
define equiv_prepare
@rm -rf $(1)/inputs/stages $(1)/report.json $(1)/run.log
@cp -r $(EQUIV_HINTS) $(1)/inputs/stages
@$(call equiv_job,$(1))
endef

equiv: $(EQUIV_DIR)/inputs/netlist.v $(EQUIV_DIR)/inputs/reference.v
	$(call equiv_prepare,$(EQUIV_DIR))
	@echo "Equivalence of the placed netlist and the RTL in $(EQUIV_DIR)"
	@start=$$(date +%s); $(call equiv_command,$$(realpath $(EQUIV_DIR))); status=$$?; \
	  echo "equiv: exit $$status after $$(( $$(date +%s) - start )) s: $$($(call equiv_verdict,$(EQUIV_DIR)))"; \
	  test $$status -eq $(EQUIV_PROVED)

# A copy of the netlist with one gate changed must be found different. No
# answer, a refusal or a crash fails this target as well as a proof does.
equiv-bad: $(EQUIV_DIR)/inputs/netlist.v $(EQUIV_DIR)/inputs/reference.v
	@rm -rf $(EQUIV_BAD_DIR)
	@mkdir -p $(EQUIV_BAD_DIR)/inputs
	@cp $(EQUIV_DIR)/inputs/reference.v $(EQUIV_DIR)/inputs/reference.v.boxes $(EQUIV_BAD_DIR)/inputs/
	@python3 tests/cases/equiv/plant_fault.py $(EQUIV_DIR)/inputs/netlist.v $(EQUIV_BAD_DIR)/inputs/netlist.v
	$(call equiv_prepare,$(EQUIV_BAD_DIR))
	@start=$$(date +%s); $(call equiv_command,$$(realpath $(EQUIV_BAD_DIR))); status=$$?; \
	  echo "equiv-bad: exit $$status after $$(( $$(date +%s) - start )) s: $$($(call equiv_verdict,$(EQUIV_BAD_DIR)))"; \
	  if [ $$status -eq $(EQUIV_DIFFERENT) ]; then \
	    echo "equiv-bad: the planted fault was found, as it must be"; \
	  else \
	    echo "equiv-bad: the planted fault was not found"; exit 1; \
	  fi

# PLACED TIMING
# Setup at the flow's slow corner, with wires estimated from the placement
# and ideal clocks, for each mode of the constraints.
TIMING_MODES := func capture

place-timing: $(PLACE_DIR)/$(TOP).def
	@libs="$$($(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')"; \
	for mode in $(TIMING_MODES); do \
	  SIGNOFF_MODE=$$mode FCTX_ODB=$(PLACE_DIR)/$(TOP).odb FCTX_SDC=$(FCTX_SDC) FCTX_LIBS="$$libs" \
	    FCTX_SET_RC=$(PLATFORM_DIR)/setRC.tcl FCTX_TIMING_REPORT=$(PLACE_DIR)/timing_$$mode.rpt \
	    $(call layout_command,flow/report_timing.tcl) > $(PLACE_DIR)/timing_$$mode.log 2>&1; \
	  status=$$?; grep '^place-timing:' $(PLACE_DIR)/timing_$$mode.log; \
	  if [ $$status -ne 0 ]; then tail -3 $(PLACE_DIR)/timing_$$mode.log; exit 1; fi; \
	done

.PHONY: equiv equiv-bad place-timing

include model/model.mk
include tests/bench.mk

# SIGN-OFF RUNS
# Each run gets its own folder, since a run empties its folder first.
SIGNOFF_CONFIG := signoff/fctx.toml
SIGNOFF_THREADS ?= 8
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) -j $(SIGNOFF_THREADS) --out build/signoff/function

signoff-early: $(PLACE_DIR)/$(TOP).def
	signoff run $(SIGNOFF_CONFIG) --early $< -j $(SIGNOFF_THREADS) --out build/signoff/early

# README PICTURE
# doc/images/fctx_layout.png is generated by make doc-picture and committed,
# so that the README shows the block without a build. The target reads the
# final DEF and builds none of it.
LAYOUT_PICTURE_DEF ?= $(FINAL_DIR)/$(TOP).def
LAYOUT_PICTURE := doc/images/fctx_layout.png
LAYOUT_PICTURE_WIDTH := 800

doc-picture:
	@test -s $(LAYOUT_PICTURE_DEF) || { echo "$@: $(LAYOUT_PICTURE_DEF) is missing"; exit 1; }
	@mkdir -p $(BUILD) $(dir $(LAYOUT_PICTURE))
	@python3 scripts/layout_picture.py --def $(LAYOUT_PICTURE_DEF) --lef $(LAYOUT_LEFS) \
	  --width $(LAYOUT_PICTURE_WIDTH) --out $(LAYOUT_PICTURE) > $(BUILD)/doc_picture.log 2>&1 || \
	  { tail -5 $(BUILD)/doc_picture.log; exit 1; }
	@grep '^layout_picture:' $(BUILD)/doc_picture.log

.PHONY: doc-picture

# WHOLE SIGN-OFF
# The sign-off command on the final layout, then the project's own checks:
# those on the same layout and the testbench runs that sign-off can't make.
# Every part runs, and the target fails if any of them fails.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run's figures.
FINAL_CHECKS := occ-sim scan-sim xprop-sim clock-check check-floorplan views-check bench-random bench-counters
SIGNOFF_ARGS ?=

signoff: final views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out build/signoff/fctx || status=1; \
	$(MAKE) --no-print-directory -k $(FINAL_CHECKS) \
	  SCAN_SIM_DEF=$(FINAL_DEF) CLOCK_CHECK_DEF=$(FINAL_DEF) || status=1; \
	exit $$status

.PHONY: signoff

# CONTINUOUS INTEGRATION
ci: signoff-function place place-timing equiv signoff-early check-floorplan check-floorplan-bad
	@echo "ci: all checks passed"

.PHONY: signoff-function signoff-early ci

# OWN CHECKS
# The scan shift simulation, the four-state reset check and the clock-tree
# check read what the flow has built and build none of it. Each fails when a
# file that it reads is missing, and each -bad target passes only when its
# check rejects the case kept in tests/cases/ for the expected reason.
CHECKS_DIR := build/checks
PHYSICAL_ONLY_CELLS := TAPCELL* FILLER* DECAP*
FINAL_DEF := $(FINAL_DIR)/$(TOP).def
CTS_DEF := $(CTS_DIR)/$(TOP).def
PLACED_DEF := $(PLACE_DIR)/$(TOP).def
LATEST_DEF = $(firstword $(wildcard $(FINAL_DEF) $(CTS_DEF)) $(PLACED_DEF))
require_file = test -s $(1) || { echo "$(2): $(1) is missing"; exit 1; }

# Kit cell models in all three threshold flavours
KIT_VERILOG := $(PLATFORM_DIR)/verilog/stdcell
KIT_MODELS := $(foreach group,AO INVBUF OA SIMPLE,$(KIT_VERILOG)/asap7sc7p5t_$(group)_RVT_TT_201020.v) \
  $(KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_CELLS := $(CHECKS_DIR)/cells.v
SIM_MACROS := models/fakeregfile_128x64.v

$(SIM_CELLS): scripts/sim_cells.py $(KIT_MODELS)
	@mkdir -p $(@D)
	@python3 scripts/sim_cells.py --out $@ $(KIT_MODELS)

# SCAN SHIFT SIMULATION
# The netlist of the latest layout shifts a random pattern through every
# chain, which must come back after the chain's length.
SCAN_SIM_DEF ?= $(LATEST_DEF)
SCAN_CHAINS_REPORT ?= $(PLACE_DIR)/scan_chains.rpt
SCAN_SIM_DIR := $(CHECKS_DIR)/scan-sim
SCAN_SIM_BAD_DIR := $(CHECKS_DIR)/scan-sim-bad
SCAN_SIM_BAD_CHAIN := 7

# $(1) is the run folder
define scan_netlist
	@$(call require_file,$(SCAN_SIM_DEF),$@)
	@$(call require_file,$(SCAN_CHAINS_REPORT),$@)
	@rm -rf $(1)
	@mkdir -p $(1)
	@FCTX_LEFS='$(LAYOUT_LEFS)' FCTX_DEF=$(SCAN_SIM_DEF) FCTX_NETLIST=$(1)/netlist.v \
	  FCTX_PHYSICAL_CELLS='$(PHYSICAL_ONLY_CELLS)' $(call openroad_command,scripts/def_netlist.tcl) \
	  > $(1)/netlist.log 2>&1 || { tail -5 $(1)/netlist.log; exit 1; }
	@echo "$@: netlist of $(SCAN_SIM_DEF)"
endef

# $(1) is the run folder and $(2) the netlist
define scan_sim_run
	@python3 scripts/scan_chains.py $(SCAN_CHAINS_REPORT) --netlist $(2) --out $(1)/scan_chains.svh
	@start=$$(date +%s); \
	  $(call netlist_sim_command,fctx_scan_tb,-I $(1) $(SIM_CELLS) $(SIM_MACROS) $(2) tests/scan/fctx_scan_tb.sv,$(1)/sim.log); \
	  echo $$? > $(1)/status; \
	  echo "$@: simulation exit $$(cat $(1)/status) after $$(( $$(date +%s) - start )) s"
	@grep -E '^(chain|SCAN|ERROR)' $(1)/sim.log || tail -5 $(1)/sim.log
endef

scan-sim: $(SIM_CELLS)
	$(call scan_netlist,$(SCAN_SIM_DIR))
	$(call scan_sim_run,$(SCAN_SIM_DIR),$(SCAN_SIM_DIR)/netlist.v)
	@chains=$$(sed -n 's/^localparam int CHAINS = \([0-9]*\);/\1/p' $(SCAN_SIM_DIR)/scan_chains.svh); \
	  test "$$(cat $(SCAN_SIM_DIR)/status)" -eq 0 && grep -q '^SCAN PASS' $(SCAN_SIM_DIR)/sim.log && \
	  test "$$(grep -c '^chain .* bits returned' $(SCAN_SIM_DIR)/sim.log)" -eq "$$chains"

# One flop in the middle of a chain is skipped in a copy of the netlist.
# Only that chain may fail.
scan-sim-bad: $(SIM_CELLS)
	$(call scan_netlist,$(SCAN_SIM_BAD_DIR))
	@python3 tests/cases/scan-sim/skip_flop.py $(SCAN_SIM_BAD_DIR)/netlist.v $(SCAN_CHAINS_REPORT) \
	  $(SCAN_SIM_BAD_CHAIN) $(SCAN_SIM_BAD_DIR)/skipped.v
	$(call scan_sim_run,$(SCAN_SIM_BAD_DIR),$(SCAN_SIM_BAD_DIR)/skipped.v)
	@if [ "$$(cat $(SCAN_SIM_BAD_DIR)/status)" -ne 0 ] && \
	    grep -q '^chain *$(SCAN_SIM_BAD_CHAIN) .*FAIL' $(SCAN_SIM_BAD_DIR)/sim.log && \
	    grep -q 'SCAN FAIL: 1 of' $(SCAN_SIM_BAD_DIR)/sim.log; then \
	  echo "scan-sim-bad: chain $(SCAN_SIM_BAD_CHAIN) was rejected, as it must be"; \
	else \
	  echo "scan-sim-bad: the skipped flop was not found on chain $(SCAN_SIM_BAD_CHAIN) alone"; exit 1; \
	fi

# FOUR-STATE RESET CHECK
# The RTL starts from unknown state, and every output must be known from
# the end of the first reset sequence on, through each later reset.
XPROP_DIR := $(CHECKS_DIR)/xprop-sim
XPROP_BAD_DIR := $(CHECKS_DIR)/xprop-sim-bad
XPROP_BAD_FILE := rtl/fctx_queue.sv
XPROP_BAD_PATCH := tests/cases/xprop-sim/owed_no_reset.patch
XPROP_PHASES := 5

# $(1) is the run folder and $(2) the RTL files
define xprop_run
	@test -n "$(RTL_FILES)" || { echo "$@: no RTL files: $(DESIGN_JSON) is missing or lists none"; exit 1; }
	@start=$$(date +%s); \
	  $(call sim_command,fctx_xprop_tb,$(SIM_CELLS) $(SIM_MACROS) $(2) tests/xprop/fctx_xprop_tb.sv,$(1)/sim.log); \
	  echo $$? > $(1)/status; \
	  echo "$@: simulation exit $$(cat $(1)/status) after $$(( $$(date +%s) - start )) s"
	@grep -E '^[0-9]+ ps: ' $(1)/sim.log | head -3; \
	  grep -E '^(power-up|all resets|frst_n|lrst_n|mrst_n|XPROP)' $(1)/sim.log; \
	  echo "$@: $$(grep -c '^ERROR' $(1)/sim.log) errors in $(1)/sim.log"
endef

xprop-sim: $(SIM_CELLS)
	@rm -rf $(XPROP_DIR)
	@mkdir -p $(XPROP_DIR)
	$(call xprop_run,$(XPROP_DIR),$(RTL_FILES))
	@test "$$(cat $(XPROP_DIR)/status)" -eq 0 && grep -q '^XPROP PASS' $(XPROP_DIR)/sim.log && \
	  test "$$(grep -c 'samples of every output known' $(XPROP_DIR)/sim.log)" -eq $(XPROP_PHASES)

# The owed-credit counter of every queue loses its reset in a copy of the
# RTL, so the credit outputs must be seen unknown.
xprop-sim-bad: $(SIM_CELLS)
	@rm -rf $(XPROP_BAD_DIR)
	@mkdir -p $(XPROP_BAD_DIR)
	@patch -s -o - $(XPROP_BAD_FILE) $(XPROP_BAD_PATCH) > $(XPROP_BAD_DIR)/$(notdir $(XPROP_BAD_FILE)) || \
	  { echo "xprop-sim-bad: $(XPROP_BAD_PATCH) no longer applies"; exit 1; }
	$(call xprop_run,$(XPROP_BAD_DIR),$(patsubst $(XPROP_BAD_FILE),$(XPROP_BAD_DIR)/$(notdir $(XPROP_BAD_FILE)),$(RTL_FILES)))
	@if [ "$$(cat $(XPROP_BAD_DIR)/status)" -ne 0 ] && \
	    grep -q 'fab[0-3]_credit\[[0-2]\] is x' $(XPROP_BAD_DIR)/sim.log && \
	    grep -q 'XPROP FAIL' $(XPROP_BAD_DIR)/sim.log; then \
	  echo "xprop-sim-bad: the unknown credit outputs were found, as they must be"; \
	else \
	  echo "xprop-sim-bad: the unknown credit outputs were not found"; exit 1; \
	fi

# CLOCK TREES
# Insertion and skew of every domain in each mode at both corners, and the
# SLVT share of the cells, on the latest layout with a clock tree.
CLOCK_CHECK_DEF ?= $(LATEST_DEF)
CLOCK_CHECK_DIR := $(CHECKS_DIR)/clock-check
CLOCK_CHECK_BAD_DIR := $(CHECKS_DIR)/clock-check-bad
# The specification holds skew and insertion in the functional and capture
# modes. Shift runs on tclk at 10 ns, where it is reported by
# CLOCK_CHECK_MODES=shift but is no target.
CLOCK_CHECK_MODES ?= func capture
CLOCK_CHECK_CORNERS := slow fast
CLOCK_CHECK_JOBS ?= 2
CLOCK_CHECK_RUNS = $(foreach mode,$(CLOCK_CHECK_MODES),$(foreach corner,$(CLOCK_CHECK_CORNERS),$(mode).$(corner)))
CLOCK_INSERTION_LIMIT_PS := 350
CLOCK_SKEW_LIMIT_PS := 80
SLVT_LIMIT_PCT := 25
CLOCK_ROOTS := fclk u_occ_fclk/u_clock_mux/u_mux/Y lclk u_occ_lclk/u_clock_mux/u_mux/Y mclk u_mclk_mux/u_mux/Y
SRAM_CLOCK_PINS := wclk rclk
KIT_LIBERTY := $(PLATFORM_DIR)/lib/NLDM
CHECK_LIBERTY := $(CHECKS_DIR)/liberty
CHECK_SEQ_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach corner,SS FF,$(CHECK_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
corner_libs = $$($(ORFS) print-$(if $(filter fast,$(1)),FAST,SLOW)_LIB_FILES | sed -n 's/^[A-Z_]*: //p' | \
  sed 's|$(KIT_LIBERTY)/asap7sc7p5t_SEQ_|$(CHECK_LIBERTY)/asap7sc7p5t_SEQ_|g')

# The clock gates' GCLK arcs for an open gate hold a condition on ENA and a
# fall table only, and the timer drops the unconditional arc once the
# constants of a mode make that condition true. With test_mode low the
# rising clock edge then reaches no sink. A copy of the sequential library
# without that condition is read instead.
$(CHECK_LIBERTY)/%.lib: $(KIT_LIBERTY)/%.lib
	@mkdir -p $(@D)
	@grep -q 'when : "(ENA) + (!ENA \* SE)";' $< || { echo "$<: no conditional clock-gate arc"; exit 1; }
	@sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

CLOCK_CHECK_SPEF := $(CLOCK_CHECK_DIR)/layout.spef

# $(1) mode, $(2) corner, $(3) layout, $(4) report, $(5) edit script or
# nothing, $(6) parasitics or nothing
clock_check_command = SIGNOFF_MODE=$(1) FCTX_CORNER=$(2) FCTX_DEF=$(3) FCTX_CLOCK_REPORT=$(4) FCTX_EDIT_TCL=$(5) \
  FCTX_SPEF=$(6) FCTX_LIBS="$(call corner_libs,$(2))" FCTX_LEFS='$(LAYOUT_LEFS)' FCTX_SDC=$(FCTX_SDC) \
  FCTX_SET_RC=$(PLATFORM_DIR)/setRC.tcl \
  FCTX_CLOCK_ROOTS='$(CLOCK_ROOTS)' FCTX_MACRO_CLOCK_PINS='$(SRAM_CLOCK_PINS)' \
  FCTX_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT_PS) FCTX_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT_PS) \
  $(call openroad_command,scripts/clock_check.tcl)

# $(1) layout, $(2) log, $(3) edit script or nothing
vt_share_command = FCTX_DEF=$(1) FCTX_EDIT_TCL=$(3) FCTX_LEFS='$(LAYOUT_LEFS)' \
  FCTX_PHYSICAL_CELLS='$(PHYSICAL_ONLY_CELLS)' FCTX_SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
  $(call openroad_command,scripts/vt_share.tcl) > $(2) 2>&1

# One session for each mode and corner, CLOCK_CHECK_JOBS at a time
$(CLOCK_CHECK_DIR)/%.rpt:
	@$(call clock_check_command,$(basename $*),$(subst .,,$(suffix $*)),$(CLOCK_CHECK_DEF),$@,,$(CLOCK_CHECK_SPEF)) \
	  > $(basename $@).log 2>&1; status=$$?; \
	  grep '^clock_check:' $(basename $@).log || tail -3 $(basename $@).log; exit $$status

clock-check: $(CHECK_SEQ_LIBS)
	@$(call require_file,$(CLOCK_CHECK_DEF),$@)
	@rm -rf $(CLOCK_CHECK_DIR)
	@mkdir -p $(CLOCK_CHECK_DIR)
	@echo "clock-check: $(CLOCK_CHECK_DEF)"
	@start=$$(date +%s); \
	  FCTX_LEFS='$(LAYOUT_LEFS)' FCTX_DEF=$(CLOCK_CHECK_DEF) FCTX_SPEF=$(CLOCK_CHECK_SPEF) \
	    FCTX_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules $(call openroad_command,scripts/extract_spef.tcl) \
	    > $(CLOCK_CHECK_DIR)/extract.log 2>&1 || { tail -5 $(CLOCK_CHECK_DIR)/extract.log; exit 1; }; \
	  grep '^extract_spef:' $(CLOCK_CHECK_DIR)/extract.log; \
	  $(MAKE) --no-print-directory -k -j $(CLOCK_CHECK_JOBS) CLOCK_CHECK_DEF=$(CLOCK_CHECK_DEF) \
	    $(foreach run,$(CLOCK_CHECK_RUNS),$(CLOCK_CHECK_DIR)/$(run).rpt); \
	  status=$$?; \
	  $(call vt_share_command,$(CLOCK_CHECK_DEF),$(CLOCK_CHECK_DIR)/vt_share.log,) || status=1; \
	  grep '^vt_share:\|^Error' $(CLOCK_CHECK_DIR)/vt_share.log; \
	  for run in $(CLOCK_CHECK_RUNS); do \
	    grep -q '^clock_check: .*every domain within' $(CLOCK_CHECK_DIR)/$$run.log 2>/dev/null || status=1; \
	  done; \
	  echo "clock-check: $$(( $$(date +%s) - start )) s, $$(cat $(CLOCK_CHECK_DIR)/*.rpt 2>/dev/null | grep -c '^FAIL') failures"; \
	  exit $$status

# Three cases must each be rejected for their own reason: the placed design
# has no tree, one SRAM clock pin behind eight buffers breaks insertion and
# skew, and cells swapped to SLVT break the share.
CLOCK_CHECK_TREE_DEF ?= $(firstword $(wildcard $(FINAL_DEF) $(CTS_DEF)))

clock-check-bad: $(CHECK_SEQ_LIBS)
	@$(call require_file,$(PLACED_DEF),$@)
	@test -n "$(CLOCK_CHECK_TREE_DEF)" || { echo "clock-check-bad: no layout with a clock tree yet"; exit 1; }
	@rm -rf $(CLOCK_CHECK_BAD_DIR)
	@mkdir -p $(CLOCK_CHECK_BAD_DIR)
	@status=0; \
	  if $(call clock_check_command,capture,slow,$(PLACED_DEF),$(CLOCK_CHECK_BAD_DIR)/no_tree.rpt,,) \
	      > $(CLOCK_CHECK_BAD_DIR)/no_tree.log 2>&1; then \
	    echo "clock-check-bad: the placed design passed"; status=1; \
	  elif [ "$$(grep -c '^FAIL .*: no clock tree' $(CLOCK_CHECK_BAD_DIR)/no_tree.rpt)" -eq 3 ]; then \
	    echo "clock-check-bad: the placed design was rejected for having no tree, as it must be"; \
	  else \
	    echo "clock-check-bad: the placed design was rejected for another reason"; status=1; \
	  fi; \
	  grep '^FAIL' $(CLOCK_CHECK_BAD_DIR)/no_tree.rpt; \
	  if $(call clock_check_command,capture,slow,$(CLOCK_CHECK_TREE_DEF),$(CLOCK_CHECK_BAD_DIR)/late_sink.rpt,tests/cases/clock-check/late_sink.tcl,) \
	      > $(CLOCK_CHECK_BAD_DIR)/late_sink.log 2>&1; then \
	    echo "clock-check-bad: the late SRAM clock pin passed"; status=1; \
	  elif grep -q '^FAIL lclk: skew .* to u_port1/u_queue_c2/u_sram/u_macro/rclk' $(CLOCK_CHECK_BAD_DIR)/late_sink.rpt && \
	      grep -q '^FAIL lclk: insertion .* at u_port1/u_queue_c2/u_sram/u_macro/rclk' $(CLOCK_CHECK_BAD_DIR)/late_sink.rpt; then \
	    echo "clock-check-bad: the late SRAM clock pin was rejected, as it must be"; \
	  else \
	    echo "clock-check-bad: the late SRAM clock pin was rejected for another reason"; status=1; \
	  fi; \
	  grep '^FAIL' $(CLOCK_CHECK_BAD_DIR)/late_sink.rpt; \
	  if $(call vt_share_command,$(CLOCK_CHECK_TREE_DEF),$(CLOCK_CHECK_BAD_DIR)/slvt.log,tests/cases/clock-check/slvt_swap.tcl); then \
	    echo "clock-check-bad: the SLVT swap passed"; status=1; \
	  elif grep -q 'vt_share: FAIL SLVT share' $(CLOCK_CHECK_BAD_DIR)/slvt.log; then \
	    echo "clock-check-bad: the SLVT swap was rejected, as it must be"; \
	  else \
	    echo "clock-check-bad: the SLVT swap was rejected for another reason"; status=1; \
	  fi; \
	  grep 'vt_share: FAIL' $(CLOCK_CHECK_BAD_DIR)/slvt.log; \
	  exit $$status

.PHONY: scan-sim scan-sim-bad xprop-sim xprop-sim-bad clock-check clock-check-bad

# PORT HOLD PATHS
# The worst hold path of each port interface at the fast corner, in func and
# capture, timed three times: with the estimate from the global routes, which
# the repairs up to global routing see, with the flow's own extraction of the
# final layout, which the repair after detailed routing sees, and with
# sign-off's extraction of the same layout (parasitics/FF.spef of a sign-off
# run). This is a report for run records, not a check, and it fails only
# when it cannot time all three.
PORT_PATHS_DIR := $(CHECKS_DIR)/port-paths
PORT_PATHS_MODES := func capture
PORT_PATHS_SPEF ?= build/signoff/fctx/parasitics/FF.spef
PORT_PATHS_FLOW_SPEF ?= $(ORFS_RESULTS)/6_final.spef
PORT_PATHS_ROUTED ?= $(FINAL_DIR)/$(TOP).odb
PORT_PATHS_GLOBAL ?= $(ROUTE_DIR)/$(TOP)_grt.odb

# $(1) mode, $(2) database, $(3) SPEF or nothing, $(4) report
port_paths_command = SIGNOFF_MODE=$(1) FCTX_ODB=$(2) FCTX_SPEF=$(3) FCTX_PORT_REPORT=$(4) \
  FCTX_LIBS="$(call corner_libs,fast)" FCTX_SDC=$(FCTX_SDC) FCTX_SET_RC=$(PLATFORM_DIR)/setRC.tcl \
  $(call layout_command,scripts/port_paths.tcl) > $(basename $(4)).log 2>&1 || { tail -3 $(basename $(4)).log; exit 1; }

port-paths: $(CHECK_SEQ_LIBS)
	@$(call require_file,$(PORT_PATHS_SPEF),$@)
	@$(call require_file,$(PORT_PATHS_FLOW_SPEF),$@)
	@$(call require_file,$(PORT_PATHS_ROUTED),$@)
	@$(call require_file,$(PORT_PATHS_GLOBAL),$@)
	@rm -rf $(PORT_PATHS_DIR)
	@mkdir -p $(PORT_PATHS_DIR)
	@for mode in $(PORT_PATHS_MODES); do \
	  $(call port_paths_command,$$mode,$(PORT_PATHS_GLOBAL),,$(PORT_PATHS_DIR)/$$mode.estimate.rpt); \
	  $(call port_paths_command,$$mode,$(PORT_PATHS_ROUTED),$(PORT_PATHS_FLOW_SPEF),$(PORT_PATHS_DIR)/$$mode.flow.rpt); \
	  $(call port_paths_command,$$mode,$(PORT_PATHS_ROUTED),$(PORT_PATHS_SPEF),$(PORT_PATHS_DIR)/$$mode.signoff.rpt); \
	  grep -h '^port_paths:' $(PORT_PATHS_DIR)/$$mode.estimate.log $(PORT_PATHS_DIR)/$$mode.flow.log \
	    $(PORT_PATHS_DIR)/$$mode.signoff.log; \
	done

.PHONY: port-paths
include scripts/views.mk
