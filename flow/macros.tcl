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

# Row A (ports 0 and 1) is centred in the north half, row B (ports 2 and 3) in
# the south half, in the bands of their pins.
set row_y {}
foreach centre [list [expr {$core_ymin + 3 * $core_height / 4}] [expr {$core_ymin + $core_height / 4}]] {
  lappend row_y [snap [expr {$centre - $macro_height / 2}] $core_ymin $row_height]
}

puts [format "macros: rows %.3f um wide from x %.3f, channels %.3f um, rows at y %.3f and %.3f" \
  [expr {double($row_width) / $dbu}] [expr {double($row_x) / $dbu}] [expr {double($channel) / $dbu}] \
  [expr {double([lindex $row_y 0]) / $dbu}] [expr {double([lindex $row_y 1]) / $dbu}]]

for {set index 0} {$index < 12} {incr index} {
  set inst [lindex $macros $index]
  set row_index [expr {$index / 6}]
  set slot [expr {$index % 6}]
  set pair [expr {$slot / 2}]
  set x [expr {$row_x + $pair * $pair_step + ($slot % 2) * $macro_width}]
  set y [lindex $row_y $row_index]
  set orientation [expr {$slot % 2 == 0 ? "R0" : "MY"}]
  if {$x % round($grid) != 0 || $y % round($grid) != 0} {
    error "macros: [$inst getName] off the manufacturing grid"
  }
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "  %-40s %-3s %8.3f %8.3f" [$inst getName] $orientation [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
