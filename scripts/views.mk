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
    scripts/views_liberty.tcl scripts/model_clock_paths.py
	@$(view_time); FCTX_LIBS='$(call view_libs,$*)' FCTX_ODB=$(FINAL_ODB) FCTX_SPEF=$(call view_spef,$*) \
	  FCTX_MODE_SDC=$(call view_sdc,$(VIEWS_MODEL_MODE)) FCTX_LIBRARY=$(TOP)_$* FCTX_CELL=$(TOP) FCTX_LIBERTY=$@.written \
	  $(call views_layout_command,scripts/views_liberty.tcl) $(call run_logged,$@,$(VIEWS_DIR)/liberty_$*.log); \
	  grep '^views_liberty:' $(VIEWS_DIR)/liberty_$*.log; \
	  python3 scripts/model_clock_paths.py $@.written $@ && rm $@.written; $(view_done)

