source [file join [file dirname [info script]] stage_report.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# TREE STRUCTURE
# Each net of a tree is traced from its root through the tree's buffers.
# A leaf net drives register clock pins.
proc trace_tree {root_name} {
  set block [ord::get_db_block]
  set parent [dict create]
  set leaves {}
  set queue [list [$block findNet $root_name]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^clkbuf_} [$inst getName]]} {
        set output [[$inst findITerm Y] getNet]
        dict set parent [$output getName] [list [$net getName] $inst]
        lappend queue $output
      } else {
        incr sinks
      }
    }
    if {$sinks > 0 && [$net getName] ne $root_name} {
      lappend leaves [$net getName]
    }
  }
  return [list $parent $leaves]
}

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM clock pin gets a buffer of its own. It hangs on the net that
# feeds the nearest leaf buffer, so the pin is clocked like the registers
# around it, or FCTX_SRAM_CLOCK_LEAD levels further up the tree, so that it
# is clocked early by that many buffers. The buffer stands beside the tree's
# own buffer on that net, so that the wire to the pin loads the new buffer
# and not the tree.
set lead $::env(FCTX_SRAM_CLOCK_LEAD)
set sram_buffer_master [$db findMaster $::env(FCTX_SRAM_CLOCK_BUFFER)]
set trees [dict create]
foreach {clock root} $::clock_roots {
  dict set trees $clock [trace_tree $root]
}
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin clock
  set iterm [[$block findInst $inst_name] findITerm $pin]
  lassign [$iterm getAvgXY] found pin_x pin_y
  lassign [dict get $trees $clock] parent leaves

  set nearest ""
  set nearest_distance 0
  foreach leaf $leaves {
    lassign [[lindex [dict get $parent $leaf] 1] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  lassign [dict get $parent $nearest] source beside
  for {set level 0} {$level < $lead && [dict exists $parent $source]} {incr level} {
    lassign [dict get $parent $source] source beside
  }

  set buffer [odb::dbInst_create $block $sram_buffer_master "clkbuf_sram_$index"]
  set net [odb::dbNet_create $block "clknet_sram_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet $source]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation {*}[$beside getLocation]
  $buffer setPlacementStatus PLACED
  puts "clock tree: $inst_name/$pin on $source through [$buffer getName]"
  incr index
}
global_connect
detailed_placement
check_placement

# TRUNK RULE
# Nets above the leaves get double spacing on M5 to M7; leaf nets keep the
# default rule, since they are many and short.
create_ndr -name clock_trunk -spacing {M5:M7 *2}
set trunk_count 0
foreach {clock tree} $trees {
  lassign $tree parent leaves
  foreach net_name [concat [list [dict get $::clock_roots $clock]] [dict keys $parent]] {
    if {$net_name ni $leaves} {
      assign_ndr -ndr clock_trunk -net $net_name
      incr trunk_count
    }
  }
}
puts "clock tree: rule clock_trunk on $trunk_count trunk nets"

# CONSTRAINTS WITH THE TREE
# The constraints are read again, so that clocks are propagated and the port
# budgets count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(FCTX_SDC)
set_wire_rc -clock -layer $::env(FCTX_CLOCK_LAYER)
estimate_parasitics -placement
report_stage "after the tree"

# TIMING REPAIR
# Setup first, then hold, so that the hold cells are counted apart.
repair_timing_helper -setup
set ::before_hold [dict create]
foreach inst [$block getInsts] {
  dict set ::before_hold [$inst getName] 1
}
repair_timing_helper -hold
set hold_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $::before_hold [$inst getName]]} {
    incr hold_cells
  }
}
detailed_placement
check_placement
estimate_parasitics -placement
puts "clock tree: $hold_cells cells added by hold repair, [sram_hold_cells] of them in front of SRAM pins"
report_stage "after repair"
