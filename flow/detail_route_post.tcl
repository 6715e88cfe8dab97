set block [ord::get_db_block]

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
