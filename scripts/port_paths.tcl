# INTERFACES
# Hold is checked from each input to its port register and from each output
# register to its pin. The tclk group in capture is reported beside them.
set interfaces {
  "fabric in"      from {fab*_data* fab*_valid fab*_sof fab*_eof fab*_half fab*_class* fab*_delim*}
  "fabric out"     to   {fab*_ready fab*_credit*}
  "PCS out"        to   {pcs*_data* pcs*_ctrl*}
  "PCS ready"      from {pcs*_ready}
  "receive events" from {rx*}
}
set mode $::env(SIGNOFF_MODE)

# DESIGN, ONE CORNER
if {[llength $::env(FCTX_LIBS)] == 0} {
  error "port_paths: no libraries given"
}
foreach lib $::env(FCTX_LIBS) {
  read_liberty $lib
}
read_db $::env(FCTX_ODB)
set ::clock_tree_built 1
read_sdc $::env(FCTX_SDC)

# PARASITICS
# Either an extracted SPEF, or the flow's estimate from the global routes of
# the database with the flow's wire settings.
if {$::env(FCTX_SPEF) ne ""} {
  read_spef $::env(FCTX_SPEF)
  set source "extracted, [file tail $::env(FCTX_SPEF)]"
} else {
  source $::env(FCTX_SET_RC)
  estimate_parasitics -global_routing
  set source "estimated from global routes, [file tail $::env(FCTX_SET_RC)]"
}

proc worst_hold {args} {
  set paths [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    return ""
  }
  set path [lindex $paths 0]
  return [list [expr {[get_property $path slack]}] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

set lines {}
set missing {}
foreach {name side patterns} $interfaces {
  set ports [get_ports $patterns]
  if {[llength $ports] == 0} {
    lappend missing $name
    continue
  }
  set worst [worst_hold -$side $ports]
  if {$worst eq ""} {
    lappend missing $name
    continue
  }
  lappend lines [list $name {*}$worst]
}
if {$mode eq "capture"} {
  set worst [worst_hold -path_group tclk]
  if {$worst eq ""} {
    lappend missing "tclk"
  } else {
    lappend lines [list "tclk" {*}$worst]
  }
}

set report [open $::env(FCTX_PORT_REPORT) w]
puts $report "Hold at one corner, mode $mode, parasitics $source"
puts $report [format "%-15s %9s  %s" interface "slack ps" "startpoint -> endpoint"]
foreach line $lines {
  lassign $line name slack from to
  puts $report [format "%-15s %9.1f  %s -> %s" $name $slack $from $to]
  puts [format "port_paths: %-7s %-15s %7.1f ps  %s -> %s" $mode $name $slack $from $to]
}
close $report
if {[llength $missing] > 0} {
  error "port_paths: no hold path found for [join $missing {, }] in mode $mode"
}
