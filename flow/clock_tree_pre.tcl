set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# CLOCK CONTROLLERS AT THEIR PINS
# Placement pulls the controllers towards the test pins on the north edge.
# Each is moved next to its clock pin, so that the pin, pin buffer, gate and
# mux stay within the first 90 ps of the insertion budget.
proc pin_centre {block name} {
  set box [[$block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inside_core {core x y margin} {
  set x [expr {max([$core xMin] + $margin, min([$core xMax] - $margin, $x))}]
  set y [expr {max([$core yMin] + $margin, min([$core yMax] - $margin, $y))}]
  return [list $x $y]
}

set margin [expr {round(1.0 * $dbu)}]
set ::clock_roots {}
foreach {clock controller} $::env(FCTX_CLOCK_ROOTS) {
  lassign [inside_core $core {*}[pin_centre $block $clock] $margin] x y
  set moved 0
  foreach inst [$block getInsts] {
    if {[string match "$controller/*" [$inst getName]]} {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  puts [format "clock tree: %d cells of %s moved to %.2f %.2f next to pin %s" \
    $moved $controller [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $clock]

  # The controller's output is the net of its cells with the most loads.
  set root ""
  set most 0
  foreach inst [$block getInsts] {
    if {![string match "$controller/*" [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getITermCount] > $most} {
        set root $net
        set most [$net getITermCount]
      }
    }
  }
  dict set ::clock_roots $clock [$root getName]
  puts "clock tree: $clock root net [$root getName] of $controller, $most pins"
}

# PIN BUFFERS
# Each clock pin drives its controller through one buffer at the pin.
set pin_buffer_cell $::env(FCTX_CLOCK_PIN_BUFFER)
set pin_nets {}
foreach clock {fclk lclk mclk tclk} {
  lassign [inside_core $core {*}[pin_centre $block $clock] $margin] x y
  insert_buffer -net $clock -buffer_cell $pin_buffer_cell \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ${clock}_pin_buffer -net_name ${clock}_pin
  set port_net [[$block findBTerm $clock] getNet]
  if {[$port_net getITermCount] != 1} {
    error "clock tree: pin $clock drives [$port_net getITermCount] pins after its buffer"
  }
  set buffer [[$port_net get1stITerm] getInst]
  $buffer setDoNotTouch 1
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set pin_nets $clock [[$iterm getNet] getName]
    }
  }
  puts "clock tree: pin buffer [$buffer getName] drives [dict get $pin_nets $clock]"
}

# INPUT BUFFERS
# Each data input meets a buffer before any logic, and the buffer is kept
# through the later repairs. Placement left frst_n driving its
# synchronizer's flop and bypass gate directly, and repair after the tree
# removed the inverter that stood alone behind lrst_n.
set input_buffer_cell $::env(FCTX_INPUT_BUFFER)
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getITermCount] == 0 ||
      [dict exists $pin_nets [$bterm getName]]} {
    continue
  }
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers [$iterm getInst]
    }
  }
  if {[llength $buffers] == 0 || [llength $buffers] < [$net getITermCount]} {
    # The buffer stands among its loads, which placement may have put far
    # from the pin. At the pin it drove an 80 um wire, where the flow's
    # timing and sign-off's differed by 10 ps and a fabric input missed hold.
    set x 0
    set y 0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set x [expr {$x / [$net getITermCount]}]
    set y [expr {$y / [$net getITermCount]}]
    set name [string map {[ _ ] _} [$bterm getName]]
    insert_buffer -net [$net getName] -buffer_cell $input_buffer_cell \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${name}_input_buffer -net_name ${name}_input
    set buffers [list [[[$bterm getNet] get1stITerm] getInst]]
    puts "clock tree: input buffer on [$bterm getName]"
  }
  foreach buffer $buffers {
    $buffer setDoNotTouch 1
  }
}
detailed_placement
check_placement

# SRAM CLOCK PINS OFF THE TREE
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off here and hung on the
# register tree once it is built.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(FCTX_MACRO_MASTER)} {
    continue
  }
  foreach {pin clock} {wclk fclk rclk lclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [dict get $::clock_roots $clock]} {
      error "clock tree: [$inst getName]/$pin is not on the $clock root net"
    }
    $iterm disconnect
    lappend ::sram_clock_pins [list [$inst getName] $pin $clock]
  }
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins taken off the root nets"

# TREE SETTINGS
# Clock wires are estimated on M5, where they will be routed.
set_wire_rc -clock -layer $::env(FCTX_CLOCK_LAYER)

set tree_nets [list {*}[dict values $::clock_roots] [dict get $pin_nets tclk]]
set ::env(CTS_ARGS) [list -clk_nets $tree_nets \
  -buf_list $::env(FCTX_CLOCK_BUFFERS) -root_buf $::env(FCTX_CLOCK_ROOT_BUFFER) -apply_ndr none]

# The make include may add the tree builder's own limits.
if {[info exists ::env(FCTX_TOOL_CTS_ARGS)]} {
  lappend ::env(CTS_ARGS) {*}$::env(FCTX_TOOL_CTS_ARGS)
}
puts "clock tree: clock_tree_synthesis $::env(CTS_ARGS)"
