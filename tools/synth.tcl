# SETTINGS FROM tools.mk
set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Standard cells first, since the first library sets the time unit, the SRAM last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# Flops without a scan twin stay out, so that every flop can be swapped for SDFH.
set_dont_use $::env(SYNTH_DONT_USE)

# SOURCES
set rtl_options [list -top $top]
foreach dir $::env(SYNTH_INCLUDES) {
  lappend rtl_options -include $dir
}
foreach define $::env(SYNTH_DEFINES) {
  lappend rtl_options -define $define
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)

# STRUCTURE
# Every level stays a module, so that cells carry their hierarchical names
# (u_port0/u_queue_f/u_sram/u_macro) with no escaped separators. Logic is
# still optimised across the borders but for the port slices, whose ports stay.
set_keep_hierarchy -all -across
set_keep_hierarchy $::env(SYNTH_KEEP_MODULES)
set_flatten_separator /

# Registers keep the RTL's names and polarity for the scan scripts and equivalence.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# CONSTRAINTS
if {[info exists ::env(SYNTH_SDC_DIR)] && $::env(SYNTH_SDC_DIR) ne ""} {
  read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)
} else {
  read_sdc $::env(SYNTH_SDC)
}

# BUILD
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_cell_usage -flat > $out_dir/cell_usage_flat.rpt
report_design_area > $out_dir/area.rpt
report_estimate > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt

# CELL COUNTS
set kinds {macro ^fakeregfile flop ^(DFF|SDF) clock_gate ^ICG buffer ^(BUF|HB) inverter ^(INV|CKINV) tie ^TIE}
set counts [dict create total 0]
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  set ref [get_property $cell ref_name]
  dict incr counts total
  set kind logic
  foreach {name pattern} $kinds {
    if {[regexp $pattern $ref]} {
      set kind $name
      break
    }
  }
  dict incr counts $kind
  if {[regexp {_ASAP7_75t_(\w+)$} $ref -> flavour]} {
    dict incr counts vt_$flavour
  }
}
set summary [open $out_dir/cell_counts.txt w]
foreach name {total macro flop clock_gate buffer inverter tie logic vt_R vt_L vt_SL} {
  puts $summary [format "%-12s %7d" $name [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]]
}
close $summary

write_netlist $out_dir/$top.v
