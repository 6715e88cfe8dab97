set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_distance 25

# ROWS AROUND THE MACROS
# Rows are cut at the halo, and the row pieces are recorded: the stock tapcell
# drops pieces that it gives no tap, and narrow pieces beside macros, as in
# the channels between macro pairs, may get none.
cut_rows -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
set pieces {}
foreach row [$block getRows] {
  lappend pieces [list [$row getName] [$row getSite] [$row getOrigin] [$row getOrient] \
    [$row getDirection] [$row getSiteCount] [$row getSpacing]]
}

tapcell -distance $tap_distance -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# DROPPED ROW PIECES
set kept {}
foreach row [$block getRows] {
  lappend kept [join [$row getOrigin] ,]
}
set remade 0
foreach piece $pieces {
  lassign $piece name site origin orient direction site_count spacing
  if {[lsearch -exact $kept [join $origin ,]] < 0} {
    odb::dbRow_create $block ${name}_kept $site {*}$origin $orient $direction $site_count $spacing
    incr remade
  }
}

# ROWS WITHOUT TAPS
# Such a row gets taps at both ends and evenly between, no further apart
# than the tap distance.
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    dict lappend taps_by_row [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]
  }
}
set tap_width [$tap_master getWidth]
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set tapped 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x + $tap_width <= [$box xMax]} {
        set tapped 1
        break
      }
    }
  }
  if {$tapped} {
    continue
  }
  set spacing [$row getSpacing]
  set span [expr {[$box xMax] - [$box xMin] - $tap_width}]
  set gaps [expr {max(1, int(ceil(double($span) / ($tap_distance * $dbu))))}]
  for {set i 0} {$i <= $gaps} {incr i} {
    set tap [odb::dbInst_create $block $tap_master "TAP_ROW_$added"]
    $tap setOrient [$row getOrient]
    $tap setLocation [expr {[$box xMin] + (($span * $i / $gaps) / $spacing) * $spacing}] [$box yMin]
    $tap setPlacementStatus FIRM
    incr added
  }
}
puts "taps: $remade dropped row pieces made again, $added taps added in rows that had none"
