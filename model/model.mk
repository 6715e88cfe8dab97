# MODEL CHECKING
# Murphi models of BB credit and BB_SC recovery, run outside CI. A model
# passes when its verifier ends with no error within MODEL_TIMEOUT seconds.
# Each case under tests/cases/model is a patch that breaks one rule of a model
# and must fail with the result named in its text.

MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_CC := cc -O2 -mcx16
MODEL_NAMES := link credit_pipe
MODEL_CASE_DIR := tests/cases/model
MODEL_CASES := $(basename $(notdir $(wildcard $(MODEL_CASE_DIR)/*.patch)))

.PHONY: model model-check model-cases model-tool
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin $(MODEL_BUILD)/cases/%.m $(MODEL_BUILD)/cases/%.c $(MODEL_BUILD)/cases/%.bin

model: model-check model-cases

model-tool:
	@command -v rumur > /dev/null || { echo "rumur is not installed (apt-get install -y rumur)"; exit 1; }

# MODELS
$(MODEL_BUILD)/%.c: model/%.m | model-tool
	@mkdir -p $(@D)
	rumur --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

model-check: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.bin)
	@failed=0; for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name.bin > $$log 2>&1; status=$$?; \
	  result=$$(grep -E 'No error found|error\(s\) found' $$log | tr -d '\t'); \
	  size=$$(grep -E 'states, .* rules fired' $$log | tr -d '\t'); \
	  if [ $$status -eq 0 ] && [ "$$result" = "No error found." ]; then \
	    echo "$$name: pass, $$size"; \
	  else \
	    echo "$$name: FAIL (exit $$status) $$result $$size, see $$log"; failed=1; \
	  fi; \
	done; exit $$failed

# CASES
# Built single-threaded so that the counterexample trace is the same on
# every run.
$(MODEL_BUILD)/cases/%.m: $(MODEL_CASE_DIR)/%.patch model/link.m model/credit_pipe.m
	@mkdir -p $(@D)
	patch --quiet --output=- $$(sed -n 's/^--- \([^[:space:]]*\).*/\1/p' $< | head -1) $< > $@

$(MODEL_BUILD)/cases/%.c: $(MODEL_BUILD)/cases/%.m | model-tool
	rumur --quiet --threads 1 --output $@ $<

model-cases: $(MODEL_CASES:%=$(MODEL_BUILD)/cases/%.bin)
	@test -n "$(MODEL_CASES)" || { echo "no cases in $(MODEL_CASE_DIR)"; exit 1; }
	@failed=0; for name in $(MODEL_CASES); do \
	  log=$(MODEL_BUILD)/cases/$$name.log; \
	  expected=$$(sed -n 's/^Model result: //p' $(MODEL_CASE_DIR)/$$name.txt); \
	  if [ -z "$$expected" ]; then echo "$$name: FAIL, no model result in $(MODEL_CASE_DIR)/$$name.txt"; failed=1; continue; fi; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/cases/$$name.bin > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep -qF "$$expected" $$log; then \
	    echo "$$name: fails as it must ($$expected)"; \
	  else \
	    echo "$$name: FAIL, expected '$$expected' (exit $$status), see $$log"; failed=1; \
	  fi; \
	done; exit $$failed
