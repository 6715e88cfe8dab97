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
# Synthesis counts beside the placed ones.
set synthesis [dict create]
set synthesis_file [open $::env(FCTX_SYNTH_COUNTS)]
foreach line [split [read $synthesis_file] \n] {
  if {[llength $line] == 2} {
    dict set synthesis {*}$line
  }
}
close $synthesis_file

set summary [open $::env(FCTX_COUNTS) w]
puts $summary [format "%-12s %10s %10s" cells synthesis placement]
foreach name {total macro tap flop scan_flop clock_gate buffer inverter tie logic vt_R vt_L vt_SL} {
  puts $summary [format "%-12s %10s %10d" $name \
    [expr {[dict exists $synthesis $name] ? [dict get $synthesis $name] : "-"}] \
    [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]]
}
close $summary
