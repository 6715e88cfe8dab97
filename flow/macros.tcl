set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]

# MACROS BY QUERY, SORTED BY HIERARCHICAL NAME
# The sort gives u_port0 (c2, c3, f), u_port1, .. so each row holds two ports.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(FCTX_MACRO_MASTER)} {
    lappend macros [list [$inst getName] $inst]
  }
}
set macros [lmap entry [lsort -index 0 $macros] {lindex $entry 1}]
if {[llength $macros] != 12} {
  error "macros: expected 12 instances of $::env(FCTX_MACRO_MASTER), found [llength $macros]"
}

set core [$block getCoreArea]
set core_xmin [$core xMin]
set core_ymin [$core yMin]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set master [[lindex $macros 0] getMaster]
set macro_width [$master getWidth]
set macro_height [$master getHeight]

# Lower left corners go on whole sites and rows from the core's origin, which
# also keeps them on the manufacturing grid.
proc snap {value origin step} {
  return [expr {$origin + round(double($value - $origin) / $step) * $step}]
}

# ROW GEOMETRY
# Each row has three back-to-back pairs. The west macro of a pair is upright
# (R0, pins on its west edge) and the east one mirrored (MY, pins east), so the
# outer pin edges face the west and east logic and the inner pin edges of
# neighbouring pairs face each other across a channel.
set channel [expr {round($::env(FCTX_MACRO_CHANNEL) * $dbu)}]
set pair_step [expr {2 * $macro_width + $channel}]
set row_width [expr {3 * $pair_step - $channel}]
set row_x [expr {([$core xMin] + [$core xMax]) / 2 - round($::env(FCTX_MACRO_WEST_SHIFT) * $dbu) - $row_width / 2}]
set row_x [snap $row_x $core_xmin $site_width]
set core_height [expr {[$core yMax] - [$core yMin]}]

# PIN TRACKS
# The macro's pins are reached along their layer's horizontal tracks, so a
# row's height must put them on a horizontal track as well as on a whole row,
# which holds at every least common multiple of the row height and the track
# pitch. Across, each macro goes to the nearest place at which its pins lie
# midway between two vertical tracks of the layer above. A track through the
# pins made the router stack the vias of all pins of a column on it, and left
# hundreds of spacing faults at each such macro; midway, each pin leaves on a
# horizontal track of its own. The two macros of a pair then stand a little
# apart, at least the widest spacing of the layers that they obstruct.
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set pin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    break
  }
}
set pin_layer [$pin_box getTechLayer]
lassign [[$block findTrackGrid $pin_layer] getGridPatternY 0] track_origin track_count track_step
set via_layer [[$pin_layer getUpperLayer] getUpperLayer]
lassign [[$block findTrackGrid $via_layer] getGridPatternX 0] via_track_origin via_track_count via_track_step
set pin_x_centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set midway [expr {$via_track_origin + $via_track_step / 2}]
set pair_gap 0
for {set layer [[ord::get_db_tech] findRoutingLayer 1]} {$layer ne "NULL"} {set layer [$layer getUpperLayer]} {
  if {[$layer getType] eq "ROUTING"} {
    set pair_gap [expr {max($pair_gap, [$layer getSpacing])}]
  }
  if {$layer eq $pin_layer} {
    break
  }
}

# Least x at or above a given one that puts pins at this offset midway.
proc pins_midway {x offset midway step} {
  set phase [expr {($x + $offset - $midway) % $step}]
  return [expr {$phase == 0 ? $x : $x + $step - $phase}]
}

set pin_centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
proc gcd {a b} {
  return [expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]}]
}
set row_step [expr {$row_height * $track_step / [gcd $row_height $track_step]}]
set row_origin ""
for {set rows 0} {$rows * $row_height < $row_step} {incr rows} {
  set y [expr {$core_ymin + $rows * $row_height}]
  if {($y + $pin_centre - $track_origin) % $track_step == 0} {
    set row_origin $y
    break
  }
}
if {$row_origin eq ""} {
  error "macros: no row puts the pins of $::env(FCTX_MACRO_MASTER) on [$pin_layer getName] tracks"
}

# Row A (ports 0 and 1) is centred in the north half, row B (ports 2 and 3) in
# the south half, in the bands of their pins.
set row_y {}
foreach centre [list [expr {$core_ymin + 3 * $core_height / 4}] [expr {$core_ymin + $core_height / 4}]] {
  lappend row_y [snap [expr {$centre - $macro_height / 2}] $row_origin $row_step]
}

puts [format "macros: rows %.3f um wide from x %.3f, channels %.3f um, rows at y %.3f and %.3f" \
  [expr {double($row_width) / $dbu}] [expr {double($row_x) / $dbu}] [expr {double($channel) / $dbu}] \
  [expr {double([lindex $row_y 0]) / $dbu}] [expr {double([lindex $row_y 1]) / $dbu}]]

for {set index 0} {$index < 12} {incr index} {
  set inst [lindex $macros $index]
  set row_index [expr {$index / 6}]
  set slot [expr {$index % 6}]
  set pair [expr {$slot / 2}]
  set y [lindex $row_y $row_index]
  if {$slot % 2 == 0} {
    set orientation R0
    set x [pins_midway [expr {$row_x + $pair * $pair_step}] $pin_x_centre $midway $via_track_step]
    set pair_east [expr {$x + $macro_width}]
  } else {
    set orientation MY
    set x [pins_midway [expr {$pair_east + $pair_gap}] [expr {$macro_width - $pin_x_centre}] $midway $via_track_step]
  }
  if {$x % round($grid) != 0 || $y % round($grid) != 0} {
    error "macros: [$inst getName] off the manufacturing grid"
  }
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "  %-40s %-3s %8.3f %8.3f" [$inst getName] $orientation [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
