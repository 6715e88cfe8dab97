# HAND-OFF VIEWS
# Every view is written from the final layout into build/fctx/views/, and is
# rebuilt when the layout or the view's own script changes.
VIEWS_DIR := $(BUILD)/views
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift capture
VIEWS_MODEL_MODE := func
FINAL_GDS := $(FINAL_DIR)/$(TOP).gds
FINAL_ODB := $(FINAL_DIR)/$(TOP).odb

VIEW_GDS := $(VIEWS_DIR)/$(TOP).gds
VIEW_NETLIST := $(VIEWS_DIR)/$(TOP).v
VIEW_NETLIST_PHYSICAL := $(VIEWS_DIR)/$(TOP).physical.v
VIEW_LEF := $(VIEWS_DIR)/$(TOP).lef
view_spef = $(VIEWS_DIR)/$(TOP)_$(1).spef
view_sdc = $(VIEWS_DIR)/$(TOP)_$(1).sdc
view_liberty = $(VIEWS_DIR)/$(TOP)_$(1).lib
VIEW_SPEFS := $(foreach corner,$(VIEWS_CORNERS),$(call view_spef,$(corner)))
VIEW_SDCS := $(foreach mode,$(VIEWS_MODES),$(call view_sdc,$(mode)))
VIEW_LIBERTIES := $(foreach corner,$(VIEWS_CORNERS),$(call view_liberty,$(corner)))
VIEWS := $(VIEW_GDS) $(VIEW_NETLIST) $(VIEW_LEF) $(VIEW_SPEFS) $(VIEW_SDCS) $(VIEW_LIBERTIES)

# Libraries of one corner in every threshold flavour, with the sequential
# libraries' copies that time the clock gates, and the register file's one view
view_libs = $(foreach vt,RVT LVT SLVT,$(KIT_LIBERTY)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIBERTY)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIBERTY)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(CHECK_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(KIT_LIBERTY)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(KIT_LIBERTY)/fakeregfile_128x64.lib
VIEW_SEQ_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach corner,$(VIEWS_CORNERS),$(CHECK_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

# $(1) target, $(2) log: the log's tail on a failure
run_logged = > $(2) 2>&1 || { tail -5 $(2); echo "$(1): failed, see $(2)"; exit 1; }
view_time = start=$$(date +%s)
view_done = echo "$@: $$(( $$(date +%s) - start )) s"

views: $(VIEWS)
	@ls -l $(VIEWS) | awk '{print "views:", $$5, $$9}'

.PHONY: views

# GDS
$(VIEW_GDS): $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

# NETLISTS
$(VIEW_NETLIST_PHYSICAL): $(VIEW_NETLIST) ;

$(VIEW_NETLIST): $(FINAL_GDS) scripts/views_netlist.tcl
	@mkdir -p $(@D)
	@$(view_time); FCTX_ODB=$(FINAL_ODB) FCTX_NETLIST=$@ FCTX_NETLIST_PHYSICAL=$(VIEW_NETLIST_PHYSICAL) \
	  FCTX_PHYSICAL_CELLS='$(PHYSICAL_ONLY_CELLS)' \
	  $(call views_layout_command,scripts/views_netlist.tcl) $(call run_logged,$@,$(VIEWS_DIR)/netlist.log); \
	  grep '^views_netlist:' $(VIEWS_DIR)/netlist.log; $(view_done)

# ABSTRACT
SUPPLY_PIN_LAYERS := M8 M9

$(VIEW_LEF): $(FINAL_GDS) scripts/views_lef.tcl
	@mkdir -p $(@D)
	@$(view_time); FCTX_ODB=$(FINAL_ODB) FCTX_LEF=$@ FCTX_SUPPLY_PIN_LAYERS='$(SUPPLY_PIN_LAYERS)' \
	  $(call views_layout_command,scripts/views_lef.tcl) $(call run_logged,$@,$(VIEWS_DIR)/lef.log); \
	  grep '^views_lef:' $(VIEWS_DIR)/lef.log; $(view_done)

# PARASITICS
# The platform's extraction rules hold one process corner, so the slow,
# typical and fast files carry the same parasitics and differ in name only.
# The names hold "/" from the kept hierarchy, so the divider is set to "|".
VIEWS_SPEF_RAW := $(VIEWS_DIR)/extracted.spef

$(VIEWS_SPEF_RAW): $(FINAL_GDS) scripts/views_spef.tcl
	@mkdir -p $(@D)
	@$(view_time); FCTX_LEFS='$(LAYOUT_LEFS)' FCTX_DEF=$(FINAL_DEF) FCTX_SPEF=$@.new \
	  FCTX_SET_RC=$(PLATFORM_DIR)/setRC.tcl FCTX_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  $(call openroad_command,scripts/views_spef.tcl) $(call run_logged,$@,$(VIEWS_DIR)/spef.log); \
	  grep '^views_spef:\|RCX-0045' $(VIEWS_DIR)/spef.log
	@grep -q '^\*DIVIDER /$$' $@.new || { echo "$@: the extracted file has no '*DIVIDER /' line"; exit 1; }
	@sed '1,20s|^\*DIVIDER /$$|*DIVIDER \||' $@.new > $@ && rm $@.new

$(VIEWS_DIR)/$(TOP)_%.spef: $(VIEWS_SPEF_RAW)
	cp $< $@

# CONSTRAINTS PER MODE
# Each mode's SDC is run on the routed layout with every corner loaded, and
# written as plain commands with the objects and port budgets that it chose
# there, each under the comments that give its reason.
view_corner_env = $(foreach corner,$(VIEWS_CORNERS),FCTX_LIBS_$(corner)='$(call view_libs,$(corner))' \
  FCTX_SPEF_$(corner)=$(call view_spef,$(corner)))

$(VIEWS_DIR)/$(TOP)_%.sdc: $(FINAL_GDS) $(VIEW_SPEFS) $(VIEW_SEQ_LIBS) $(FCTX_SDC) scripts/mode_sdc.tcl
	@$(view_time); FCTX_MODE=$* FCTX_MODE_SDC=$@ FCTX_SDC=$(FCTX_SDC) FCTX_LEFS='$(LAYOUT_LEFS)' FCTX_DEF=$(FINAL_DEF) \
	  FCTX_CORNERS='$(VIEWS_CORNERS)' $(view_corner_env) \
	  $(call openroad_command,scripts/mode_sdc.tcl) $(call run_logged,$@,$(VIEWS_DIR)/sdc_$*.log); \
	  grep '^mode_sdc:' $(VIEWS_DIR)/sdc_$*.log; $(view_done)

# TIMING MODELS
# One session a corner, from the functional mode's SDC without its driving
# cells. The clock tree path groups are then taken out, because the timer
# adds them to check and clock-to-output arcs that already hold the latency.
$(VIEWS_DIR)/$(TOP)_%.lib: $(FINAL_GDS) $(VIEWS_DIR)/$(TOP)_%.spef $(call view_sdc,$(VIEWS_MODEL_MODE)) $(VIEW_SEQ_LIBS) \
    scripts/views_liberty.tcl scripts/model_clock_paths.py $(VIEWS_LIBERTY_TOOL_TCL)
	@$(view_time); FCTX_LIBS='$(call view_libs,$*)' FCTX_ODB=$(FINAL_ODB) FCTX_SPEF=$(call view_spef,$*) \
	  $(if $(VIEWS_LIBERTY_TOOL_TCL),FCTX_TOOL_VIEWS_LIBERTY_TCL=$(VIEWS_LIBERTY_TOOL_TCL)) \
	  FCTX_MODE_SDC=$(call view_sdc,$(VIEWS_MODEL_MODE)) FCTX_LIBRARY=$(TOP)_$* FCTX_CELL=$(TOP) FCTX_LIBERTY=$@.written \
	  $(call views_layout_command,scripts/views_liberty.tcl) $(call run_logged,$@,$(VIEWS_DIR)/liberty_$*.log); \
	  grep '^views_liberty:' $(VIEWS_DIR)/liberty_$*.log; \
	  python3 scripts/model_clock_paths.py $@.written $@ && rm $@.written; $(view_done)

# VIEW CHECKS
# Each view is read back and held to the layout, the RTL and the block's own
# timing. A missing view, an unread line or a crash fails.
VIEWS_CHECK_DIR := $(CHECKS_DIR)/views
VIEWS_CHECK_BAD_DIR := $(CHECKS_DIR)/views-bad
VIEWS_WRAPPER_TOP := views_top
TOP_RTL := rtl/$(TOP).sv

# Edges from the floorplan's pin plan
VIEWS_SIDES := west=fab*,fclk,frst_n east=pcs*,rx*,lclk,lrst_n north=mclk,mrst_n,reg_*,tclk,test_*,scan_*
SIGNAL_PIN_LAYERS := M4 M5
OBSTRUCTED_LAYERS := M1 M2 M3 M4 M5 M6 M7
SUPPLY_PINS := VDD=POWER VSS=GROUND

# Model figures against the routed block's, in ps or percent, whichever is larger
LIBERTY_TOLERANCE_PS := 2
LIBERTY_TOLERANCE_PCT := 1

# $(1) LEF
lef_check = python3 scripts/views_check.py lef --lef $(1) --def $(FINAL_DEF) --rtl $(TOP_RTL) --macro $(TOP) \
  $(addprefix --side ,$(VIEWS_SIDES)) --signal-layers $(SIGNAL_PIN_LAYERS) $(addprefix --supply ,$(SUPPLY_PINS)) \
  --supply-layers $(SUPPLY_PIN_LAYERS) --obstructed-layers $(OBSTRUCTED_LAYERS)

views-check-lef:
	@$(call require_file,$(VIEW_LEF),$@)
	@$(call lef_check,$(VIEW_LEF))

# $(1) netlist, $(2) netlist with the physical cells
netlist_check = python3 scripts/views_check.py netlist --def $(FINAL_DEF) --netlist $(1) --physical-netlist $(2) \
  --module $(TOP) --physical-cells $(PHYSICAL_ONLY_CELLS)

views-check-netlist:
	@$(call require_file,$(VIEW_NETLIST),$@)
	@$(call require_file,$(VIEW_NETLIST_PHYSICAL),$@)
	@$(call netlist_check,$(VIEW_NETLIST),$(VIEW_NETLIST_PHYSICAL))

# $(1) netlist, $(2) corner and SPEF pairs, $(3) log
spef_check = FCTX_LIBS='$(call view_libs,SS)' FCTX_NETLIST=$(1) FCTX_TOP=$(TOP) FCTX_SPEFS='$(2)' \
  $(call sta_command,scripts/views_spef_check.tcl) > $(3) 2>&1; status=$$?; \
  grep '^spef\|^views_spef_check:' $(3) || tail -5 $(3); \
  grep -h 'Warning.*spef\|Error' $(3) | head -5; \
  test $$status -eq 0 && grep -q '^views_spef_check: 0 failures' $(3) && ! grep -q 'Warning.*spef\|Error' $(3)

views-check-spef: $(VIEW_SEQ_LIBS)
	@$(call require_file,$(VIEW_NETLIST),$@)
	@for spef in $(VIEW_SPEFS); do $(call require_file,$$spef,$@); done
	@mkdir -p $(VIEWS_CHECK_DIR)
	@$(call spef_check,$(VIEW_NETLIST),$(foreach corner,$(VIEWS_CORNERS),$(corner) $(call view_spef,$(corner))),$(VIEWS_CHECK_DIR)/spef.log)

# Each mode's file is read alone on the netlist. A warning, an error, or a
# trace of the project's environment or of the sign-off SDC procedures fails.
SDC_FORBIDDEN := source SIGNOFF_ ::env at_mean_arrival mean_clock_arrival

# $(1) SDC, $(2) log
sdc_check = FCTX_LIBS='$(call view_libs,SS)' FCTX_NETLIST=$(VIEW_NETLIST) FCTX_TOP=$(TOP) FCTX_MODE_SDC=$(1) \
  $(call sta_command,scripts/views_sdc_check.tcl) > $(2) 2>&1; status=$$?; \
  grep -h '^views_sdc_check:' $(2) || tail -3 $(2); \
  grep -v 'Warning 1212\|STA-1212' $(2) | grep -i 'warning\|error' | head -5 | sed "s/^/$(notdir $(1)): FAIL /"; \
  for word in $(SDC_FORBIDDEN); do grep -n -F -- "$$word" $(1) | head -2 | sed "s/^/$(notdir $(1)): FAIL names $$word at line /"; done; \
  test $$status -eq 0 && grep -q '^views_sdc_check:' $(2) && \
  ! grep -v 'Warning 1212\|STA-1212' $(2) | grep -qi 'warning\|error' && \
  ! grep -q -F $(addprefix -e ,$(SDC_FORBIDDEN)) $(1)

views-check-sdc: $(VIEW_SEQ_LIBS)
	@$(call require_file,$(VIEW_NETLIST),$@)
	@mkdir -p $(VIEWS_CHECK_DIR)
	@status=0; for mode in $(VIEWS_MODES); do \
	  $(call require_file,$(VIEWS_DIR)/$(TOP)_$$mode.sdc,$@); \
	  { $(call sdc_check,$(VIEWS_DIR)/$(TOP)_$$mode.sdc,$(VIEWS_CHECK_DIR)/sdc_$$mode.log); } || status=1; \
	done; exit $$status

# The routed block is timed from the netlist, the corner's SPEF and the
# model's SDC, and the model from a one-cell wrapper with the same clocks,
# loads and derates. $(1) corner, $(2) folder
define block_figures
	@mkdir -p $(2)
	@FCTX_LIBS='$(call view_libs,$(1))' FCTX_NETLIST=$(VIEW_NETLIST) FCTX_TOP=$(TOP) FCTX_SPEF=$(call view_spef,$(1)) \
	  FCTX_MODE_SDC=$(call view_sdc,$(VIEWS_MODEL_MODE)) FCTX_FIGURES=$(2)/block_$(1).tsv \
	  $(call sta_command,scripts/views_port_timing.tcl) $(call run_logged,$@,$(2)/block_$(1).log)
endef

# $(1) corner, $(2) Liberty, $(3) folder of the block's figures, $(4) folder
define model_figures
	@mkdir -p $(4)
	@python3 scripts/views_check.py wrapper --netlist $(VIEW_NETLIST) --cell $(TOP) --top $(VIEWS_WRAPPER_TOP) \
	  --out $(4)/wrapper.v > /dev/null
	@FCTX_LIBS=$(2) FCTX_NETLIST=$(4)/wrapper.v FCTX_TOP=$(VIEWS_WRAPPER_TOP) \
	  FCTX_PORT_CLOCKS=$(3)/block_$(1).tsv.clocks FCTX_FIGURES=$(4)/model_$(1).tsv \
	  $(call sta_command,scripts/views_port_timing.tcl) $(call run_logged,$@,$(4)/model_$(1).log)
endef

# The same arguments; the findings go to liberty_CORNER.txt in the folder.
liberty_compare = python3 scripts/views_check.py liberty --liberty $(2) --lef $(VIEW_LEF) --cell $(TOP) --corner $(1) \
  --block-figures $(3)/block_$(1).tsv --model-figures $(4)/model_$(1).tsv \
  --tolerance-ps $(LIBERTY_TOLERANCE_PS) --tolerance-pct $(LIBERTY_TOLERANCE_PCT) > $(4)/liberty_$(1).txt

views-check-liberty-%: $(VIEW_SEQ_LIBS)
	@$(call require_file,$(call view_liberty,$*),$@)
	@$(call require_file,$(VIEW_LEF),$@)
	@$(call require_file,$(VIEW_NETLIST),$@)
	@$(call require_file,$(call view_sdc,$(VIEWS_MODEL_MODE)),$@)
	$(call block_figures,$*,$(VIEWS_CHECK_DIR))
	$(call model_figures,$*,$(call view_liberty,$*),$(VIEWS_CHECK_DIR),$(VIEWS_CHECK_DIR))
	@$(call liberty_compare,$*,$(call view_liberty,$*),$(VIEWS_CHECK_DIR),$(VIEWS_CHECK_DIR)); status=$$?; \
	  grep -v ': FAIL' $(VIEWS_CHECK_DIR)/liberty_$*.txt; grep ': FAIL' $(VIEWS_CHECK_DIR)/liberty_$*.txt | head -8; exit $$status

VIEWS_CHECKS := views-check-lef views-check-netlist views-check-spef views-check-sdc $(addprefix views-check-liberty-,$(VIEWS_CORNERS))

views-check:
	@start=$$(date +%s); $(MAKE) --no-print-directory -k $(VIEWS_CHECKS); status=$$?; \
	  echo "views-check: $$(( $$(date +%s) - start )) s, $$(test $$status -eq 0 && echo 'every view passed' || echo 'FAILED')"; \
	  exit $$status

.PHONY: views-check views-check-lef views-check-netlist views-check-spef views-check-sdc

# BAD CASES
# Copies of the built views with faults planted by tests/cases/views/
# plant_faults.py. Each check must reject its copy with a finding for every
# planted fault; a check that does not run fails here as well.
PLANT_FAULTS := python3 tests/cases/views/plant_faults.py

# $(1) case, $(2) log, $(3) exit status, $(4) findings, each in single quotes
define expect_rejected
	@if [ $(3) -eq 0 ]; then \
	  echo "$@: the $(1) case passed"; exit 1; \
	elif grep -q 'could not run\|^Error' $(2); then \
	  grep 'could not run\|^Error' $(2); echo "$@: the $(1) check did not run"; exit 1; \
	fi; \
	missing=0; \
	for finding in $(4); do \
	  grep -F -- "$$finding" $(2) | head -1 | grep . || { echo "$@: no finding '$$finding'"; missing=1; }; \
	done; \
	test $$missing -eq 0 && echo "$@: the $(1) case was rejected for its planted faults, as it must be"
endef

views-check-lef-bad:
	@$(call require_file,$(VIEW_LEF),$@)
	@mkdir -p $(VIEWS_CHECK_BAD_DIR)
	@$(PLANT_FAULTS) lef_pins $(VIEW_LEF) $(VIEWS_CHECK_BAD_DIR)/pins.lef
	@$(PLANT_FAULTS) lef_size $(VIEW_LEF) $(VIEWS_CHECK_BAD_DIR)/size.lef
	@$(call lef_check,$(VIEWS_CHECK_BAD_DIR)/pins.lef) > $(VIEWS_CHECK_BAD_DIR)/lef_pins.log; echo $$? > $(VIEWS_CHECK_BAD_DIR)/lef_pins.status
	$(call expect_rejected,pin,$(VIEWS_CHECK_BAD_DIR)/lef_pins.log,$$(cat $(VIEWS_CHECK_BAD_DIR)/lef_pins.status), \
	  'pin fab0_valid is on the east edge' 'pin reg_ack is input' 'port scan_in[3] has no pin' 'M3 is not obstructed')
	@$(call lef_check,$(VIEWS_CHECK_BAD_DIR)/size.lef) > $(VIEWS_CHECK_BAD_DIR)/lef_size.log; echo $$? > $(VIEWS_CHECK_BAD_DIR)/lef_size.status
	$(call expect_rejected,size,$(VIEWS_CHECK_BAD_DIR)/lef_size.log,$$(cat $(VIEWS_CHECK_BAD_DIR)/lef_size.status), \
	  'FAIL size 189.918 x 120.15 um')

views-check-netlist-bad:
	@$(call require_file,$(VIEW_NETLIST),$@)
	@mkdir -p $(VIEWS_CHECK_BAD_DIR)
	@$(PLANT_FAULTS) netlist $(VIEW_NETLIST) $(VIEWS_CHECK_BAD_DIR)/netlist.v
	@$(call netlist_check,$(VIEWS_CHECK_BAD_DIR)/netlist.v,$(VIEW_NETLIST_PHYSICAL)) > $(VIEWS_CHECK_BAD_DIR)/netlist.log; \
	  echo $$? > $(VIEWS_CHECK_BAD_DIR)/netlist.status
	$(call expect_rejected,netlist,$(VIEWS_CHECK_BAD_DIR)/netlist.log,$$(cat $(VIEWS_CHECK_BAD_DIR)/netlist.status), \
	  'instance fclk_up_xd_q$$_DFF_P_ ' 'net _0001_ of the DEF is missing')

views-check-spef-bad: $(VIEW_SEQ_LIBS)
	@$(call require_file,$(call view_spef,SS),$@)
	@mkdir -p $(VIEWS_CHECK_BAD_DIR)
	@$(PLANT_FAULTS) spef $(call view_spef,SS) $(VIEWS_CHECK_BAD_DIR)/SS.spef
	@$(call spef_check,$(VIEW_NETLIST),SS $(VIEWS_CHECK_BAD_DIR)/SS.spef,$(VIEWS_CHECK_BAD_DIR)/spef.log) \
	  > /dev/null; echo $$? > $(VIEWS_CHECK_BAD_DIR)/spef.status
	$(call expect_rejected,parasitics,$(VIEWS_CHECK_BAD_DIR)/spef.log,$$(cat $(VIEWS_CHECK_BAD_DIR)/spef.status), \
	  'FAIL the net of u_frst_sync\/' 'has loads and no parasitics' 'views_spef_check: 1 failures')

views-check-sdc-bad: $(VIEW_SEQ_LIBS)
	@$(call require_file,$(call view_sdc,capture),$@)
	@mkdir -p $(VIEWS_CHECK_BAD_DIR)
	@$(PLANT_FAULTS) sdc $(call view_sdc,capture) $(VIEWS_CHECK_BAD_DIR)/capture.sdc
	@{ $(call sdc_check,$(VIEWS_CHECK_BAD_DIR)/capture.sdc,$(VIEWS_CHECK_BAD_DIR)/sdc.log); } > $(VIEWS_CHECK_BAD_DIR)/sdc.txt; \
	  echo $$? > $(VIEWS_CHECK_BAD_DIR)/sdc.status
	$(call expect_rejected,constraints,$(VIEWS_CHECK_BAD_DIR)/sdc.txt,$$(cat $(VIEWS_CHECK_BAD_DIR)/sdc.status), \
	  '_gone/D' 'names source at line')

views-check-liberty-bad: $(VIEW_SEQ_LIBS)
	@$(call require_file,$(call view_liberty,SS),$@)
	@$(call require_file,$(call view_sdc,$(VIEWS_MODEL_MODE)),$@)
	@mkdir -p $(VIEWS_CHECK_BAD_DIR)
	@$(PLANT_FAULTS) liberty $(call view_liberty,SS) $(VIEWS_CHECK_BAD_DIR)/SS.lib
	$(call block_figures,SS,$(VIEWS_CHECK_BAD_DIR))
	$(call model_figures,SS,$(VIEWS_CHECK_BAD_DIR)/SS.lib,$(VIEWS_CHECK_BAD_DIR),$(VIEWS_CHECK_BAD_DIR))
	@$(call liberty_compare,SS,$(VIEWS_CHECK_BAD_DIR)/SS.lib,$(VIEWS_CHECK_BAD_DIR),$(VIEWS_CHECK_BAD_DIR)); \
	  echo $$? > $(VIEWS_CHECK_BAD_DIR)/liberty_SS.status; grep -v ': FAIL' $(VIEWS_CHECK_BAD_DIR)/liberty_SS.txt
	$(call expect_rejected,timing model,$(VIEWS_CHECK_BAD_DIR)/liberty_SS.txt,$$(cat $(VIEWS_CHECK_BAD_DIR)/liberty_SS.status), \
	  'fab1_data[5]: setup' 'rx0_frame[1]: hold' 'port pcs2_ready is output')

VIEWS_CHECKS_BAD := views-check-lef-bad views-check-netlist-bad views-check-spef-bad views-check-sdc-bad \
  views-check-liberty-bad

views-check-bad:
	@rm -rf $(VIEWS_CHECK_BAD_DIR)
	@$(MAKE) --no-print-directory -k $(VIEWS_CHECKS_BAD)

.PHONY: views-check-bad $(VIEWS_CHECKS_BAD)
