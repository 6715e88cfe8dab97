# CLOCK-CONTROLLER SIMULATION

OCC_MAKEFILE := $(lastword $(MAKEFILE_LIST))

# The simulator's command line, when this file runs on its own
ifndef sim_command
include tools/tools.mk
endif

OCC_BUILD := build/occ
OCC_SEEDS ?= 1 2 3 4 5 6 7 8

# Planted faults: three_pulses opens the pulse gate for three cycles,
# gate_test_enable puts scan_en on the pulse gate's test enable, and
# tclk_high_switch raises scan_en once while tclk is high
OCC_FAULT ?=

OCC_RTL := rtl/fctx_sync.sv rtl/fctx_clock_gate.sv rtl/fctx_clock_mux.sv rtl/fctx_occ.sv
OCC_TB := tests/occ/fctx_occ_tb.sv
OCC_FAULTS := three_pulses gate_test_enable tclk_high_switch

# Kit cells in SLVT flavour. The kit has Verilog for its RVT cells only, so a
# copy with the SLVT names is made at build time.
OCC_KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
OCC_KIT_FILES := $(OCC_KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                 $(OCC_KIT_VERILOG)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                 $(OCC_KIT_VERILOG)/asap7sc7p5t_AO_RVT_TT_201020.v
OCC_KIT_CELLS := ICGx1 INVx1 AO22x2
OCC_CELLS := $(OCC_BUILD)/cells_sl.v
OCC_WAIVER := $(OCC_BUILD)/kit_cells.vlt

# Run folder and sources by fault. A design fault is a patch to a copy of
# the controller, a stimulus fault is a plusarg of the testbench.
OCC_RUN := $(if $(OCC_FAULT),$(OCC_FAULT),clean)
OCC_DIR := $(OCC_BUILD)/$(OCC_RUN)
ifneq ($(wildcard tests/cases/occ/$(OCC_FAULT).patch),)
OCC_SOURCES := $(filter-out rtl/fctx_occ.sv,$(OCC_RTL)) $(OCC_DIR)/fctx_occ.sv
else
OCC_SOURCES := $(OCC_RTL)
endif
OCC_PLUSARGS := $(if $(OCC_FAULT),+fault=$(OCC_FAULT))

# Verilator options for the lint. Warnings are waived inside the kit's models only: they
# carry specify blocks, timing-only wires and an unused notifier.
OCC_VERILATOR := verilator --timescale 1ps/1ps -Wno-SPECIFYIGN

.PHONY: occ-sim occ-sim-bad occ-lint

$(OCC_CELLS): $(OCC_KIT_FILES)
	mkdir -p $(@D)
	awk -v cells="$(OCC_KIT_CELLS)" ' \
	  BEGIN { count = split(cells, list, " "); for (i = 1; i <= count; i++) wanted[list[i] "_ASAP7_75t_R"] = 1; print "`timescale 1ns/10ps" } \
	  /^module / { name = $$2; sub(/\(.*/, "", name); keep = (name in wanted) && !(name in done); if (keep) done[name] = 1 } \
	  /^primitive altos_latch / { keep = !primitive_done; primitive_done = 1 } \
	  keep { gsub(/_ASAP7_75t_R/, "_ASAP7_75t_SL"); print } \
	  /^endmodule|^endprimitive/ { keep = 0 }' $(OCC_KIT_FILES) > $@.tmp
	for cell in $(OCC_KIT_CELLS); do \
	  grep -q "^module $${cell}_ASAP7_75t_SL " $@.tmp || { echo "cell $$cell not found in the kit's models"; exit 1; }; \
	done
	mv $@.tmp $@

$(OCC_WAIVER):
	mkdir -p $(@D)
	printf '`verilator_config\nlint_off -file "*/cells_sl.v"\n' > $@

$(OCC_BUILD)/%/fctx_occ.sv: rtl/fctx_occ.sv tests/cases/occ/%.patch
	mkdir -p $(@D)
	patch -s -o - rtl/fctx_occ.sv tests/cases/occ/$*.patch > $@

# The first seed runs in four states, so the controllers' flops start
# unknown and must reach a known state on their own. The other seeds run in
# two states from random start values of the controllers. A log without pulse
# lines for both controllers with tclk stopped and running fails, as the
# pulse report would then be missing.
OCC_PULSE_ROWS := fclk.stopped fclk.running lclk.stopped lclk.running

occ-sim: $(OCC_SOURCES) $(OCC_TB) $(OCC_CELLS)
	@mkdir -p $(OCC_DIR)
	@status=0; \
	for seed in $(OCC_SEEDS); do \
	  log=$(OCC_DIR)/seed$$seed.log; \
	  if [ $$seed = $(firstword $(OCC_SEEDS)) ]; then \
	    $(call sim_command,fctx_occ_tb,$(OCC_CELLS) $(OCC_SOURCES) $(OCC_TB) $(OCC_PLUSARGS),$$log,$$seed); \
	  else \
	    $(call random_start_sim_command,fctx_occ_tb,fctx_occ,$$seed,$(OCC_CELLS) $(OCC_SOURCES) $(OCC_TB) $(OCC_PLUSARGS),$$log); \
	  fi; \
	  code=$$?; \
	  missing=""; \
	  for row in $(OCC_PULSE_ROWS); do \
	    grep -Eq "^pulse +$${row%.*} +$${row#*.} " $$log || missing="$$missing $$row"; \
	  done; \
	  if [ $$code -ne 0 ] || ! grep -q '^OCC PASS$$' $$log || [ -n "$$missing" ]; then \
	    status=1; \
	    echo "seed $$seed: failed, see $$log"; \
	    grep -m 5 '^ERROR' $$log; \
	    test -z "$$missing" || echo "seed $$seed: no pulse lines for$$missing"; \
	  elif [ $$seed = $(firstword $(OCC_SEEDS)) ]; then \
	    echo "seed $$seed:"; \
	    grep '^pulse ' $$log; \
	    sed -n '/^ *enabled /,/^OCC PASS/p' $$log; \
	  else \
	    echo "seed $$seed: OCC PASS"; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "occ-sim: PASS"; else echo "occ-sim: FAIL"; fi; \
	exit $$status

# A fault passes here only when the simulation fails on it
occ-sim-bad:
	@status=0; \
	for fault in $(OCC_FAULTS); do \
	  rm -f $(OCC_BUILD)/$$fault/seed1.log; \
	  if $(MAKE) --no-print-directory -f $(OCC_MAKEFILE) occ-sim OCC_FAULT=$$fault OCC_SEEDS=1 > $(OCC_BUILD)/fault_$$fault.log 2>&1; then \
	    echo "fault $$fault: not detected"; status=1; \
	  elif grep -q '^ERROR at' $(OCC_BUILD)/$$fault/seed1.log; then \
	    echo "fault $$fault: detected"; grep -m 3 '^ERROR at' $(OCC_BUILD)/$$fault/seed1.log; \
	  else \
	    echo "fault $$fault: simulation did not run"; tail -5 $(OCC_BUILD)/fault_$$fault.log; status=1; \
	  fi; \
	done; \
	exit $$status

# LINT

OCC_LINT_TOPS := fctx_sram_128x64 fctx_sync fctx_reset_sync fctx_clock_gate fctx_clock_mux fctx_occ
OCC_LINT_SOURCES := rtl/fctx_sram_128x64.sv rtl/fctx_sync.sv rtl/fctx_reset_sync.sv \
                    rtl/fctx_clock_gate.sv rtl/fctx_clock_mux.sv rtl/fctx_occ.sv models/fakeregfile_128x64.v
OCC_SLVT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

occ-lint: $(OCC_CELLS) $(OCC_WAIVER)
	for top in $(OCC_LINT_TOPS); do \
	  $(OCC_VERILATOR) --lint-only -Wall --top-module $$top $(OCC_WAIVER) -v $(OCC_CELLS) $(OCC_LINT_SOURCES) || exit 1; \
	done
	printf '%s\n' \
	  "read_liberty -lib $(OCC_SLVT_LIB)/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib" \
	  "read_liberty -lib $(OCC_SLVT_LIB)/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz" \
	  "read_liberty -lib $(OCC_SLVT_LIB)/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib.gz" \
	  "read_slang -Wextra -Wconversion $(OCC_LINT_SOURCES)" \
	  "hierarchy -check" > $(OCC_BUILD)/lint.ys
	yosys -q -l $(OCC_BUILD)/lint_slang.log -s $(OCC_BUILD)/lint.ys
	grep -q 'Build succeeded: 0 errors, 0 warnings' $(OCC_BUILD)/lint_slang.log
	@echo "occ-lint: clean"
