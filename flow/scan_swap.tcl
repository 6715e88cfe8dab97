source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# SWAP FLOPS FOR THEIR SCAN TWINS
# The twin keeps the flop's name, clock, data and output; SE and SI stay open
# until the chains are stitched after the first placement. odb cannot swap
# masters with other pins, so the twin is a new instance.
set swapped 0
set unscanned {}
set without_twin {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set twin [scan_twin $master_name]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  if {[is_unscanned $name]} {
    lappend unscanned $name
    continue
  }
  if {$twin eq "none"} {
    lappend without_twin "$name ($master_name)"
    continue
  }
  set scan_inst [odb::dbInst_create $block [$db findMaster $twin] "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$scan_inst findITerm $pin] connect $net
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

# Exceptions that named pins of the old flops, such as the crossing bounds
# on synchronizer inputs, do not carry over to the new instances. The
# constraints are read again, so that their queries find the scan flops.
read_sdc $::env(FCTX_SDC)

set report [open $::env(REPORTS_DIR)/scan_swap.rpt w]
puts $report "swapped $swapped"
puts $report "unscanned [llength $unscanned]"
foreach name [lsort $unscanned] {
  puts $report "  $name"
}
puts $report "without twin [llength $without_twin]"
foreach name [lsort $without_twin] {
  puts $report "  $name"
}
close $report
puts "scan swap: $swapped flops swapped, [llength $unscanned] left unscanned by rule"

if {[llength $without_twin] > 0} {
  error "scan swap: flops without a scan twin: [join $without_twin {, }]"
}
