read_db $::env(FCTX_ODB)
set block [ord::get_db_block]

write_def $::env(FCTX_DEF)

# CELL COUNTS
set kinds {macro ^fakeregfile tap ^TAPCELL flop ^(DFF|SDF) clock_gate ^ICG buffer ^(BUF|HB) \
  inverter ^(INV|CKINV) tie ^TIE}
set counts [dict create total 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  dict incr counts total
  set kind logic
  foreach {name pattern} $kinds {
    if {[regexp $pattern $master]} {
      set kind $name
      break
    }
  }
  dict incr counts $kind
  if {[regexp {^SDF} $master]} {
    dict incr counts scan_flop
  }
  if {[regexp {_ASAP7_75t_(\w+)$} $master -> flavour]} {
    dict incr counts vt_$flavour
  }
}
set summary [open $::env(FCTX_COUNTS) w]
foreach name {total macro tap flop scan_flop clock_gate buffer inverter tie logic vt_R vt_L vt_SL} {
  puts $summary [format "%-12s %7d" $name [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]]
}
close $summary
