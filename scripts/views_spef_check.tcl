foreach lib $::env(FCTX_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FCTX_NETLIST)
link_design $::env(FCTX_TOP)

# A driver without a load has no wire to extract, and is listed apart. Any
# other net without parasitics fails.
proc load_count {name} {
  if {[llength [get_ports -quiet $name]] == 1} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  if {[llength $net] == 0} {
    return 0
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  return [expr {[llength $loads] + [llength $outputs]}]
}

set failures 0
foreach {corner spef} $::env(FCTX_SPEFS) {
  read_spef $spef
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set lines [split $text \n]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    puts "spef $corner: FAIL the annotation report of $spef was not understood"
    incr failures
    continue
  }
  set unloaded {}
  set loaded {}
  set reading 0
  foreach line $lines {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set reading 1
      continue
    }
    if {[regexp {^Found} $line]} {
      set reading 0
      continue
    }
    if {$reading && [string trim $line] ne ""} {
      set name [string trim $line]
      if {[load_count $name] == 0} {
        lappend unloaded $name
      } else {
        lappend loaded $name
      }
    }
  }
  if {[llength $unloaded] + [llength $loaded] != $unannotated} {
    puts "spef $corner: FAIL $unannotated unannotated drivers reported, [expr {[llength $unloaded] + [llength $loaded]}] listed"
    incr failures
  }
  set kinds [dict create]
  foreach name $unloaded {
    if {[llength [get_ports -quiet $name]] == 1} {
      dict incr kinds "input ports"
    } else {
      dict incr kinds "[lindex [split $name /] end] pins"
    }
  }
  set nets [llength [get_nets *]]
  puts "spef $corner: $spef, [expr {$nets - $unannotated}] of $nets nets annotated, $partial partly"
  puts "spef $corner: [llength $unloaded] drivers without a load have nothing to extract ([join [lmap {kind count} [dict get $kinds] {string cat $count " " $kind}] {, }])"
  foreach name $loaded {
    puts "spef $corner: FAIL the net of $name has loads and no parasitics"
    incr failures
  }
  if {$partial > 0} {
    puts "spef $corner: FAIL $partial drivers partly annotated"
    incr failures
  }
}
puts "views_spef_check: $failures failures"
