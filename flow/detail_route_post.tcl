set block [ord::get_db_block]

# HOLD ON EXTRACTED WIRES
# The estimates of the earlier repairs put the clock at the edge registers
# and the long port wires off by up to 10 ps against sign-off's extraction,
# so hold is repaired once more on the extraction of the routed design. The
# cuts get the resistance that sign-off gives them before it extracts.
foreach {cut ohms} $::env(FCTX_VIA_OHMS) {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}

# The stage's constraints keep the reference registers of the port budgets
# that were the mean clock arrival after the tree, and with them port hold
# read 5 ps better than sign-off. They are read again on the extracted wires,
# so that each budget counts from the register that sign-off takes.
extract_parasitics -ext_model_file $::env(FCTX_RCX_RULES)
set ::clock_tree_built 1
read_sdc $::env(FCTX_SDC)

# The flow mode leaves test_mode free, so the timer checks it as a clock gate
# at the select of each clock mux, by some -4.8 ns that no repair can meet.
# Every sign-off mode holds the select by case analysis, so that check does
# not exist there. It is taken out of this session, or it would decide
# whether the repair keeps a round.
foreach {clock root} $::env(FCTX_CLOCK_ROOTS) {
  foreach inst [$block getInsts] {
    if {[string match "$root/*u_mux" [$inst getName]]} {
      set_disable_inferred_clock_gating [get_cells [$inst getName]]
    }
  }
}
if {[info exists ::env(FCTX_TOOL_ROUTED_REPAIR_TCL)]} {
  source $::env(FCTX_TOOL_ROUTED_REPAIR_TCL)
}

# ROUTER MARKERS
# Where pins crowd, the router can leave a few markers that it does not mend
# itself. The nets named in them lose their wires and are routed again, which
# cleared such a pair at an SRAM's pins.
set report $::env(REPORTS_DIR)/5_route_drc_left.rpt
for {set round 1} {$round <= 3} {incr round} {
  drt::check_drc -output_file $report
  set nets {}
  set markers 0
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
    foreach source [regexp -all -inline {net:\S+} $line] {
      lappend nets [string range $source 4 end]
    }
  }
  close $file
  puts "detailed route: round $round, $markers markers on [llength [lsort -unique $nets]] nets"
  if {$markers == 0 || [llength $nets] == 0} {
    break
  }
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
}
