set block [ord::get_db_block]
set db [ord::get_db]
set cells 0
set slvt 0
set candidates {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match {TAPCELL*} $name] || [string match {FILLER*} $name] || [string match {DECAP*} $name]
      || [[$inst getMaster] isBlock]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  } elseif {[string match *_ASAP7_75t_R $name]} {
    lappend candidates $inst
  }
}
# RVT to SLVT until 30% of the cells
set swapped 0
foreach inst $candidates {
  if {$slvt >= 0.30 * $cells} {
    break
  }
  set twin [$db findMaster [regsub {_R$} [[$inst getMaster] getName] _SL]]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr slvt
    incr swapped
  }
}
puts "slvt_swap: $swapped cells swapped to SLVT, $slvt of $cells"
