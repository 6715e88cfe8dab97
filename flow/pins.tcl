set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_xmin [expr {double([$die xMin]) / $dbu}]
set die_ymin [expr {double([$die yMin]) / $dbu}]
set die_xmax [expr {double([$die xMax]) / $dbu}]
set die_ymax [expr {double([$die yMax]) / $dbu}]

# Ports of one group, in the order of the RTL's range: a scalar, or the bits
# of a bus from its highest index down.
proc group_ports {block name} {
  if {[$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${name}\\\[(\\d+)\\\]$" [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  if {[llength $bits] == 0} {
    error "pins: no port matches $name"
  }
  return [lmap bit [lsort -integer -decreasing -index 0 $bits] {lindex $bit 1}]
}

# Nearest track of a layer, in microns.
proc on_track {block layer_name direction value} {
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if {$direction eq "y"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set index [expr {round(($value * $dbu - $origin) / double($step))}]
  set index [expr {max(0, min($count - 1, $index))}]
  return [expr {double($origin + $index * $step) / $dbu}]
}

set placed {}
proc place_side {block side layer names position} {
  upvar placed placed
  foreach name $names position $position {
    if {$side eq "west" || $side eq "east"} {
      set y [on_track $block $layer y [lindex $position 1]]
      set location [list [lindex $position 0] $y]
    } else {
      set x [on_track $block $layer x [lindex $position 0]]
      set location [list $x [lindex $position 1]]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    lappend placed $name
  }
}

# WEST AND EAST: ONE BAND PER PORT, PORT 0 NORTHMOST
# Both edges use the same pitch and the same top pin for each port, so that
# a port's fabric and line pins face each other across the block.
set side_layer M4
set band_height [expr {($die_ymax - $die_ymin) / 4.0}]
set west_count [llength [concat {*}[lmap group {fab0_data fab0_valid fab0_sof fab0_eof fab0_half fab0_class fab0_delim fab0_ready fab0_credit} {group_ports $block $group}]]]
set east_count [llength [concat {*}[lmap group {pcs0_data pcs0_ctrl pcs0_ready rx0_rrdy rx0_bbscr rx0_bbscs rx0_frame rx0_rdy_req} {group_ports $block $group}]]]
set band_count [expr {max($west_count, $east_count)}]
set side_pitch [expr {0.048 * floor(0.8 * $band_height / ($band_count - 1) / 0.048)}]

for {set port 0} {$port < 4} {incr port} {
  set band_top [expr {$die_ymax - $port * $band_height}]
  set first_y [expr {$band_top - $band_height / 2.0 + ($band_count - 1) * $side_pitch / 2.0}]

  set west {}
  foreach group [list fab${port}_data fab${port}_valid fab${port}_sof fab${port}_eof fab${port}_half \
                      fab${port}_class fab${port}_delim fab${port}_ready fab${port}_credit] {
    lappend west {*}[group_ports $block $group]
  }
  set east {}
  foreach group [list pcs${port}_data pcs${port}_ctrl pcs${port}_ready rx${port}_rrdy rx${port}_bbscr \
                      rx${port}_bbscs rx${port}_frame rx${port}_rdy_req] {
    lappend east {*}[group_ports $block $group]
  }
  set west_positions {}
  for {set i 0} {$i < [llength $west]} {incr i} {
    lappend west_positions [list $die_xmin [expr {$first_y - $i * $side_pitch}]]
  }
  set east_positions {}
  for {set i 0} {$i < [llength $east]} {incr i} {
    lappend east_positions [list $die_xmax [expr {$first_y - $i * $side_pitch}]]
  }
  place_side $block west $side_layer $west $west_positions
  place_side $block east $side_layer $east $east_positions
}

# CLOCKS AND RESETS AT MID-HEIGHT
# They sit in the gap between the pin groups of ports 1 and 2.
set middle [expr {($die_ymin + $die_ymax) / 2.0}]
place_side $block west $side_layer {fclk frst_n} \
  [list [list $die_xmin [expr {$middle + $side_pitch}]] [list $die_xmin [expr {$middle - $side_pitch}]]]
place_side $block east $side_layer {lclk lrst_n} \
  [list [list $die_xmax [expr {$middle + $side_pitch}]] [list $die_xmax [expr {$middle - $side_pitch}]]]

# NORTH: REGISTER PORT, THEN TEST PINS, WEST TO EAST
set north_layer M5
set north {}
foreach group {mclk mrst_n reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata \
               tclk test_mode scan_en test_occ_en scan_in scan_out} {
  lappend north {*}[group_ports $block $group]
}
set north_pitch [expr {0.048 * floor(0.6 * ($die_xmax - $die_xmin) / ([llength $north] - 1) / 0.048)}]
set first_x [expr {($die_xmin + $die_xmax) / 2.0 - ([llength $north] - 1) * $north_pitch / 2.0}]
set north_positions {}
for {set i 0} {$i < [llength $north]} {incr i} {
  lappend north_positions [list [expr {$first_x + $i * $north_pitch}] $die_ymax]
}
place_side $block north $north_layer $north $north_positions

# Every port must have been placed by one of the groups above.
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  error "pins: ports without a place: $missing"
}
puts [format "pins: %d placed, side pitch %.3f um, north pitch %.3f um" [llength $placed] $side_pitch $north_pitch]
