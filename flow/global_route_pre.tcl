set block [ord::get_db_block]

# CLOCK LAYERS
# Clock trunks route on M5 to M7, as the tree's estimates assumed.
set_routing_layers -clock $::env(FCTX_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# MACRO PIN ACCESS
# Beyond a macro's pin strip its M4 supply stripes begin, on the same tracks
# as some pins. A pin reached by a via from the M5 track just inside the
# strip shorted to VDD, so the M5 tracks between the pin strip and the
# macro's M4 obstruction are blocked, and every pin is left from outside.
set gaps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $::env(FCTX_MACRO_MASTER)} {
    continue
  }
  set pin_end 0
  set pin_layer NULL
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set pin_end [expr {max($pin_end, [$box xMax])}]
        set pin_layer [$box getTechLayer]
      }
    }
  }
  set obstruction_start [$master getWidth]
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $pin_layer} {
      set obstruction_start [expr {min($obstruction_start, [$box xMin])}]
    }
  }
  set bbox [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x_low [expr {[$bbox xMax] - $obstruction_start}]
    set x_high [expr {[$bbox xMax] - $pin_end}]
  } else {
    set x_low [expr {[$bbox xMin] + $pin_end}]
    set x_high [expr {[$bbox xMin] + $obstruction_start}]
  }
  set via_layer [[$pin_layer getUpperLayer] getUpperLayer]
  odb::dbObstruction_create $block $via_layer $x_low [$bbox yMin] $x_high [$bbox yMax]
  incr gaps
}
puts "global route: inner M5 tracks of $gaps macros blocked"

# The make include may name a script with the router's own settings.
if {[info exists ::env(FCTX_TOOL_GLOBAL_ROUTE_TCL)]} {
  source $::env(FCTX_TOOL_GLOBAL_ROUTE_TCL)
}
