set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# PORT REGISTERS AT THEIR PINS
# The first register behind each fabric, PCS and receive input and the last
# register before each such output are placed next to the pin and fixed,
# here before the first global placement, so that the placer, the scan
# stitching after it and every later stage take them as given. Placement left
# them 29 to 111 um from the pins, where the flow's wire estimate and
# sign-off's extraction of that wire differed by 10 to 30 ps of hold.
source [file join [file dirname [info script]] port_search.tcl]

set port_patterns {fab*_* pcs*_* rx*_*}
set registers {}
set unregistered {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set matched 0
  foreach pattern $port_patterns {
    if {[string match $pattern $name]} {
      set matched 1
    }
  }
  if {!$matched || [$bterm getNet] eq "NULL"} {
    continue
  }
  # Synthesis puts a synchronous reset or a load enable in front of some
  # pin registers as one gate, which the search may pass where buffers and
  # inverters alone reach no register. Output registers are placed first,
  # then those reached without a gate.
  if {[$bterm getIoType] eq "INPUT"} {
    set rank 1
    set found [port_input_registers [$bterm getNet] 0]
    if {[llength $found] == 0} {
      set rank 2
      set found [port_input_registers [$bterm getNet] 1]
    }
    set found [lsort -unique [lmap iterm $found {$iterm getInst}]]
  } else {
    set rank 0
    set driver [port_output_register [$bterm getNet]]
    set found [expr {$driver eq "" ? "" : [$driver getInst]}]
  }
  if {[llength $found] == 0} {
    lappend unregistered $name
  }
  foreach inst $found {
    lappend registers [list $inst $bterm $rank]
  }
}
if {[llength $unregistered] > 0} {
  error "port registers: no register behind [llength $unregistered] ports, such as [lindex $unregistered 0]"
}

# FREE SITES BY ROW
# Macros, taps and end caps are in place by now. Each row keeps the spans
# that they and the registers placed so far take.
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
    lappend fixed_boxes [$inst getBBox]
  }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set taken {}
  foreach other $fixed_boxes {
    if {[$other yMin] < [$box yMax] && [$other yMax] > [$box yMin] &&
        [$other xMin] < [$box xMax] && [$other xMax] > [$box xMin]} {
      lappend taken [list [$other xMin] [$other xMax]]
    }
  }
  lappend rows [list $row $taken]
}

# Free place for a cell of the given width in a row, nearest to x.
proc nearest_free {row taken width x} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set best ""
  foreach candidate [list [$box xMin] [expr {[$box xMax] - $width}] \
      {*}[lmap span $taken {lindex $span 1}] {*}[lmap span $taken {expr {[lindex $span 0] - $width}}] \
      [expr {$x - $width / 2}]] {
    set candidate [expr {[$box xMin] + (($candidate - [$box xMin] + $site - 1) / $site) * $site}]
    if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} {
      continue
    }
    set free 1
    foreach span $taken {
      if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
        set free 0
        break
      }
    }
    if {$free && ($best eq "" || abs($candidate + $width / 2 - $x) < abs($best + $width / 2 - $x))} {
      set best $candidate
    }
  }
  return $best
}

# PLACE NEXT TO THE PIN
# Registers go in the order of their pins along the edge, each into the free
# place nearest its pin among the rows within a few microns.
set search [expr {round(4.0 * $dbu)}]
set order {}
foreach entry $registers {
  lassign $entry inst bterm rank
  set pin [$bterm getBBox]
  lappend order [list $inst [$bterm getName] [expr {([$pin xMin] + [$pin xMax]) / 2}] \
    [expr {([$pin yMin] + [$pin yMax]) / 2}] $rank]
}
set order [lsort -integer -index 4 [lsort -integer -index 3 $order]]
set placed [dict create]
set worst 0
foreach entry $order {
  lassign $entry inst port pin_x pin_y rank
  if {[dict exists $placed [$inst getName]]} {
    continue
  }
  set x_target [expr {max([$core xMin], min([$core xMax], $pin_x))}]
  set width [[$inst getMaster] getWidth]
  set best ""
  for {set index 0} {$index < [llength $rows]} {incr index} {
    lassign [lindex $rows $index] row taken
    set box [$row getBBox]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$dy > $search} {
      continue
    }
    set x [nearest_free $row $taken $width $x_target]
    if {$x eq ""} {
      continue
    }
    set cost [expr {abs($x + $width / 2 - $pin_x) + $dy}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $index $x]
    }
  }
  if {$best eq ""} {
    error "port registers: no free place within [expr {$search / $dbu}] um of pin $port for [$inst getName]"
  }
  lassign $best cost index x
  lassign [lindex $rows $index] row taken
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  lappend taken [list $x [expr {$x + $width}]]
  lset rows $index [list $row $taken]
  dict set placed [$inst getName] $port
  set worst [expr {max($worst, $cost)}]
}
puts [format "port registers: %d registers of %d ports fixed next to their pins, at most %.2f um away" \
  [dict size $placed] [llength [lsort -unique [lmap entry $registers {[lindex $entry 1] getName}]]] \
  [expr {double($worst) / $dbu}]]
