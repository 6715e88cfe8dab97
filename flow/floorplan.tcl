source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# AREA OF CELLS AND MACROS
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin [$master getName]]
  if {$twin eq "" || $twin eq "none" || [is_unscanned [$inst getName]]} {
    continue
  }
  set twin_master [$db findMaster $twin]
  set twin_area [expr {double([$twin_master getWidth]) * [$twin_master getHeight] / $dbu / $dbu}]
  set scan_growth [expr {$scan_growth + $twin_area - $area}]
  incr flop_count
}

# OUTLINE
# The core holds cells after scan and the macros at the planned utilization,
# with the planned aspect ratio. Width and height are rounded up to whole
# sites and rows.
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set aspect $::env(FCTX_CORE_ASPECT)
set utilization $::env(FCTX_CORE_UTILIZATION)
set margin $::env(FCTX_DIE_MARGIN)

set needed_area [expr {($cell_area + $scan_growth + $macro_area) / $utilization}]
set core_height [expr {ceil(sqrt($needed_area / $aspect) / $row_height) * $row_height}]
set core_width [expr {ceil($aspect * $core_height / $site_width) * $site_width}]

# Fixed at RTL freeze: the frozen core is used, and the derived one is only
# printed beside it, so that a change of synthesis shows but moves nothing.
set derived_width $core_width
set derived_height $core_height
if {[info exists ::env(FCTX_FROZEN_CORE)] && $::env(FCTX_FROZEN_CORE) ne ""} {
  lassign $::env(FCTX_FROZEN_CORE) core_width core_height
}
set core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set die_area [list 0 0 [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]

puts "Outline from the synthesized netlist"
puts [format "  standard cells           %10.1f um2" $cell_area]
puts [format "  scan growth (%5d flops) %10.1f um2" $flop_count $scan_growth]
puts [format "  macros                   %10.1f um2" $macro_area]
puts [format "  core at %.0f%%             %10.1f um2" [expr {100 * $utilization}] $needed_area]
puts [format "  derived core             %8.3f x %.3f um (ratio %.3f)" $derived_width $derived_height [expr {$derived_width / $derived_height}]]
puts [format "  core                     %8.3f x %.3f um (ratio %.3f)" $core_width $core_height [expr {$core_width / $core_height}]]
puts [format "  die, %.2f um margin      %8.3f x %.3f um" $margin [lindex $die_area 2] [lindex $die_area 3]]

set ::env(CORE_AREA) $core_area
set ::env(DIE_AREA) $die_area
