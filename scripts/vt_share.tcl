foreach lef $::env(FCTX_LEFS) {
  read_lef $lef
}
read_def $::env(FCTX_DEF)
set block [ord::get_db_block]

# A bad case edits the design here, in memory only.
if {[info exists ::env(FCTX_EDIT_TCL)] && $::env(FCTX_EDIT_TCL) ne ""} {
  source $::env(FCTX_EDIT_TCL)
}

# COUNT BY FLAVOUR
# Tap, fill and decap cells carry no logic and are left out, as are the
# SRAM macros, which have no threshold flavour.
set physical 0
set macros 0
set counts [dict create R 0 L 0 SL 0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  set skip 0
  foreach pattern $::env(FCTX_PHYSICAL_CELLS) {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    lappend unknown $name
    continue
  }
  dict incr counts $flavour
}
if {[llength $unknown] > 0} {
  error "vt_share: [llength $unknown] cells of no known flavour, such as [lindex $unknown 0]"
}

set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$total == 0} {
  error "vt_share: no cells in $::env(FCTX_DEF)"
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "vt_share: SLVT %d of %d cells (%.1f%%), LVT %d, RVT %d; %d tap, fill and decap cells and %d macros left out" \
  [dict get $counts SL] $total $share [dict get $counts L] [dict get $counts R] $physical $macros]
if {$share > $::env(FCTX_SLVT_LIMIT_PCT)} {
  error [format "vt_share: FAIL SLVT share %.1f%% over %s%%" $share $::env(FCTX_SLVT_LIMIT_PCT)]
}
puts "vt_share: within $::env(FCTX_SLVT_LIMIT_PCT)%"
