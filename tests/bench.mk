# TOP-LEVEL TESTBENCH
# make bench builds the testbench with Verilator and runs every run listed
# in design.json and every run of this bench under [[extra_bench]] in the
# sign-off configuration, the same runs that sign-off makes.

BENCH_BUILD := build/bench
BENCH_JOBS ?= 4
BENCH_BINARY := $(BENCH_BUILD)/Vfctx_tb
BENCH_SOURCES := tb/fctx_ref_pkg.sv tb/fctx_tb.sv
BENCH_MODELS := models/fakeregfile_128x64.v
BENCH_JSON ?= design.json
BENCH_SIGNOFF_CONFIG ?= signoff/fctx.toml

bench_json = $(shell python3 -c "import json; d = json.load(open('$(BENCH_JSON)')); print($(1))")
BENCH_RTL := $(call bench_json,' '.join(d['files']))
BENCH_PERIOD := $(call bench_json,d['clocks'][0]['period_ns'])
BENCH_DESIGN_TOP := $(call bench_json,d['top'])

# Kit cells of the clock controllers, with their SLVT names
ifndef OCC_CELLS
include tests/occ/occ.mk
endif

.PHONY: bench

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_MODELS) $(OCC_CELLS) $(OCC_WAIVER) $(BENCH_JSON) tests/bench.mk
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -O2 -Wno-fatal -Wno-SPECIFYIGN --timescale 1ns/1ps --build-jobs $(BENCH_JOBS) \
	  --top-module fctx_tb -Mdir $(BENCH_BUILD)/obj -o ../Vfctx_tb \
	  $(OCC_WAIVER) $(OCC_CELLS) $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) > $(BENCH_BUILD)/build.log 2>&1 \
	  || { tail -20 $(BENCH_BUILD)/build.log; exit 1; }

# A run passes when its last line of its own is BENCH PASS and it printed no
# BENCH FAIL; the simulator's closing report is left out.
bench: $(BENCH_BINARY)
	@python3 -c 'import json, tomllib; bench = json.load(open("$(BENCH_JSON)"))["bench"]; \
	  extra = tomllib.load(open("$(BENCH_SIGNOFF_CONFIG)", "rb")).get("extra_bench", []); \
	  [print(args) for args in bench["plusargs"]]; \
	  [print(args) for entry in extra if entry["top"] == bench["top"] for args in entry["plusargs"]]' \
	  > $(BENCH_BUILD)/runs.txt
	@test -s $(BENCH_BUILD)/runs.txt || { echo "bench: no runs listed in $(BENCH_JSON)"; exit 1; }
	@status=0; passed=0; failed=0; total_start=$$(date +%s%N); \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_BUILD)/$$name.log; \
	  start=$$(date +%s%N); \
	  $(BENCH_BINARY) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1 < /dev/null; \
	  code=$$?; \
	  milliseconds=$$((($$(date +%s%N) - start) / 1000000)); \
	  last=$$(grep -v '^- \|^\[[0-9]*\] %\|^%' $$log | tail -1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); \
	    printf '%-28s PASS %6d ms  %s\n' "$$name" "$$milliseconds" "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	  else \
	    failed=$$((failed + 1)); status=1; \
	    printf '%-28s FAIL %6d ms  see %s\n' "$$name" "$$milliseconds" "$$log"; \
	    grep -m 5 'BENCH FAIL\|%Error' $$log | sed 's/^/    /'; \
	  fi; \
	done < $(BENCH_BUILD)/runs.txt; \
	echo "bench: $$((($$(date +%s%N) - total_start) / 1000000)) ms in all"; \
	echo "$$passed passed, $$failed failed"; \
	exit $$status

# RESETS FROM A RANDOM START
# Sign-off runs random_reset without a random start. make bench-random runs
# it in the simulator with every register and memory of the design started
# from values drawn from each seed, and the seed printed. A seed passes on
# BENCH PASS with no BENCH FAIL and a clean exit, so an assertion of the RTL
# that fires fails it.
BENCH_RANDOM_DIR := build/bench-random
BENCH_RANDOM_SEEDS ?= 1 2 3 4 5 6 7 8
BENCH_RANDOM_ARGS = +test=random_reset +period_ns=$(BENCH_PERIOD)

# $(1) is the run folder and $(2) the RTL files
define bench_random_run
	@test -n "$(2)" || { echo "$@: no RTL files: $(BENCH_JSON) is missing or lists none"; exit 1; }
	@mkdir -p $(1)
	@status=0; passed=0; \
	for seed in $(BENCH_RANDOM_SEEDS); do \
	  log=$(1)/seed$$seed.log; \
	  start=$$(date +%s%N); \
	  $(call random_start_sim_command,fctx_tb,$(BENCH_DESIGN_TOP),$$seed,$(OCC_CELLS) $(BENCH_MODELS) $(2) $(BENCH_SOURCES) \
	    $(BENCH_RANDOM_ARGS) +start_seed=$$seed,$$log); \
	  code=$$?; \
	  milliseconds=$$((($$(date +%s%N) - start) / 1000000)); \
	  last=$$(grep '^BENCH \|^bench: ' $$log | tail -1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); \
	    printf 'random start seed %-4s PASS %6d ms\n' "$$seed" "$$milliseconds"; \
	  else \
	    status=1; \
	    printf 'random start seed %-4s FAIL %6d ms  see %s\n' "$$seed" "$$milliseconds" "$$log"; \
	    grep -m 3 'BENCH FAIL' $$log | sed 's/^/    /'; \
	    grep '$(SIM_ASSERTION_FAILED)' $$log | sort | uniq -c | sed 's/^ */    /'; \
	  fi; \
	done; \
	echo "$@: $$passed of $(words $(BENCH_RANDOM_SEEDS)) seeds passed"; \
	echo $$status > $(1)/status
endef

bench-random: $(OCC_CELLS)
	@rm -rf $(BENCH_RANDOM_DIR)
	$(call bench_random_run,$(BENCH_RANDOM_DIR),$(BENCH_RTL))
	@test "$$(cat $(BENCH_RANDOM_DIR)/status)" -eq 0

.PHONY: bench-random

# The queue's assertions lose their wait for the reset in a copy of the RTL,
# so seed 1, whose start state fires them, must fail on an assertion in
# fctx_queue.
BENCH_RANDOM_BAD_DIR := build/bench-random-bad
BENCH_RANDOM_BAD_FILE := rtl/fctx_queue.sv
BENCH_RANDOM_BAD_PATCH := tests/cases/bench-random/queue_unqualified.patch
BENCH_RANDOM_BAD_COPY := $(BENCH_RANDOM_BAD_DIR)/$(notdir $(BENCH_RANDOM_BAD_FILE))

bench-random-bad: BENCH_RANDOM_SEEDS = 1
bench-random-bad: $(OCC_CELLS)
	@rm -rf $(BENCH_RANDOM_BAD_DIR)
	@mkdir -p $(BENCH_RANDOM_BAD_DIR)
	@patch -s -o - $(BENCH_RANDOM_BAD_FILE) $(BENCH_RANDOM_BAD_PATCH) > $(BENCH_RANDOM_BAD_COPY) || \
	  { echo "$@: $(BENCH_RANDOM_BAD_PATCH) no longer applies"; exit 1; }
	$(call bench_random_run,$(BENCH_RANDOM_BAD_DIR),$(patsubst $(BENCH_RANDOM_BAD_FILE),$(BENCH_RANDOM_BAD_COPY),$(BENCH_RTL)))
	@if [ "$$(cat $(BENCH_RANDOM_BAD_DIR)/status)" -ne 0 ] && \
	    grep -q '$(notdir $(BENCH_RANDOM_BAD_FILE)).*$(SIM_ASSERTION_FAILED)' $(BENCH_RANDOM_BAD_DIR)/seed1.log; then \
	  echo "$@: the queue's assertions fired before the reset, as they must"; \
	else \
	  echo "$@: the queue's assertions did not fire from a random start"; exit 1; \
	fi

.PHONY: bench-random-bad

# COUNTER CARRIES
# make bench-counters runs counter_carry in the simulator with a preload bound
# into the bench, which sets every frame and word counter near a carry: bit
# 20 of the frame counts, which traffic reaches only after 2^20 frames, and
# the wrap of all 32 bits. The preload reaches inside the design, which the
# sign-off bench may not, so the run stays out of design.json.
BENCH_COUNTERS_DIR := build/bench-counters
BENCH_COUNTERS_BAD_DIR := build/bench-counters-bad
BENCH_COUNTERS_PRELOAD := tests/counters/fctx_counter_preload.sv
BENCH_COUNTERS_ARGS = +test=counter_carry +period_ns=$(BENCH_PERIOD)
BENCH_COUNTERS_BAD_FILE := rtl/fctx_counters.sv
BENCH_COUNTERS_BAD_PATCH := tests/cases/bench-counters/frames_bit20_stuck.patch
BENCH_COUNTERS_BAD_COPY := $(BENCH_COUNTERS_BAD_DIR)/$(notdir $(BENCH_COUNTERS_BAD_FILE))

# $(1) is the run folder and $(2) the RTL files
define bench_counters_run
	@test -n "$(2)" || { echo "$@: no RTL files: $(BENCH_JSON) is missing or lists none"; exit 1; }
	@mkdir -p $(1)
	@$(call sim_command,fctx_tb,$(OCC_CELLS) $(BENCH_MODELS) $(2) $(BENCH_SOURCES) $(BENCH_COUNTERS_PRELOAD) \
	  $(BENCH_COUNTERS_ARGS),$(1)/sim.log); \
	  echo $$? > $(1)/status; \
	  echo "$@: simulation exit $$(cat $(1)/status)"; \
	  grep -m 6 'BENCH FAIL' $(1)/sim.log; \
	  grep '^BENCH \|^bench: ' $(1)/sim.log | tail -1
endef

bench-counters: $(OCC_CELLS)
	@rm -rf $(BENCH_COUNTERS_DIR)
	$(call bench_counters_run,$(BENCH_COUNTERS_DIR),$(BENCH_RTL))
	@test "$$(cat $(BENCH_COUNTERS_DIR)/status)" -eq 0 && \
	  test "$$(grep '^BENCH \|^bench: ' $(BENCH_COUNTERS_DIR)/sim.log | tail -1)" = "BENCH PASS" && \
	  ! grep -q 'BENCH FAIL' $(BENCH_COUNTERS_DIR)/sim.log

# Bit 20 of every frame counter is cleared at each update in a copy of the
# RTL, so the counts read after the carry must be found wrong.
bench-counters-bad: $(OCC_CELLS)
	@rm -rf $(BENCH_COUNTERS_BAD_DIR)
	@mkdir -p $(BENCH_COUNTERS_BAD_DIR)
	@patch -s -o - $(BENCH_COUNTERS_BAD_FILE) $(BENCH_COUNTERS_BAD_PATCH) > $(BENCH_COUNTERS_BAD_COPY) || \
	  { echo "$@: $(BENCH_COUNTERS_BAD_PATCH) no longer applies"; exit 1; }
	$(call bench_counters_run,$(BENCH_COUNTERS_BAD_DIR),$(patsubst $(BENCH_COUNTERS_BAD_FILE),$(BENCH_COUNTERS_BAD_COPY),$(BENCH_RTL)))
	@if [ "$$(cat $(BENCH_COUNTERS_BAD_DIR)/status)" -ne 0 ] && \
	    grep -q 'BENCH FAIL port [0-3] register 1[024] reads' $(BENCH_COUNTERS_BAD_DIR)/sim.log; then \
	  echo "$@: the frame counts past bit 20 were found wrong, as they must be"; \
	else \
	  echo "$@: the frame counts past bit 20 were not found wrong"; exit 1; \
	fi

.PHONY: bench-counters bench-counters-bad

# CLASS PRIORITY AFTER A DISCARD
# The encoder grants again without waiting two cycles after the last pop, in
# a copy of the RTL, so the delimiters run must find class 2 sent ahead of
# the class F frame queued behind a discarded tail.
BENCH_PRIORITY_BAD_DIR := build/bench-priority-bad
BENCH_PRIORITY_BAD_FILE := rtl/fctx_encoder.sv
BENCH_PRIORITY_BAD_PATCH := tests/cases/bench-priority/encoder_no_pop_wait.patch
BENCH_PRIORITY_BAD_COPY := $(BENCH_PRIORITY_BAD_DIR)/$(notdir $(BENCH_PRIORITY_BAD_FILE))
BENCH_PRIORITY_ARGS = +test=delimiters +period_ns=$(BENCH_PERIOD)

bench-priority-bad: $(OCC_CELLS)
	@rm -rf $(BENCH_PRIORITY_BAD_DIR)
	@mkdir -p $(BENCH_PRIORITY_BAD_DIR)
	@patch -s -o - $(BENCH_PRIORITY_BAD_FILE) $(BENCH_PRIORITY_BAD_PATCH) > $(BENCH_PRIORITY_BAD_COPY) || \
	  { echo "$@: $(BENCH_PRIORITY_BAD_PATCH) no longer applies"; exit 1; }
	@test -n "$(BENCH_RTL)" || { echo "$@: no RTL files: $(BENCH_JSON) is missing or lists none"; exit 1; }
	@$(call sim_command,fctx_tb,$(OCC_CELLS) $(BENCH_MODELS) \
	  $(patsubst $(BENCH_PRIORITY_BAD_FILE),$(BENCH_PRIORITY_BAD_COPY),$(BENCH_RTL)) $(BENCH_SOURCES) \
	  $(BENCH_PRIORITY_ARGS),$(BENCH_PRIORITY_BAD_DIR)/sim.log); \
	  status=$$?; \
	  echo "$@: simulation exit $$status"; \
	  grep -m 4 'BENCH FAIL' $(BENCH_PRIORITY_BAD_DIR)/sim.log; \
	  if [ $$status -ne 0 ] && \
	      grep -q 'BENCH FAIL port [0-3]: after the discarded tail class F started at [0-9]* and class 2 at' \
	      $(BENCH_PRIORITY_BAD_DIR)/sim.log; then \
	    echo "$@: class 2 was found ahead of class F after the discard, as it must be"; \
	  else \
	    echo "$@: class 2 ahead of class F after the discard was not found"; exit 1; \
	  fi

.PHONY: bench-priority-bad
