# TARGETS
set max_region_utilization 0.65
set min_channel_width 18.0
set max_chain_length 900
set max_scan_enable_fanout 32
set row_shift_range {5.0 15.0}
set unscanned_patterns {u_*rst_sync/* u_occ_*/*}
set clock_roots {fclk u_occ_fclk lclk u_occ_lclk mclk u_mclk_mux}
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_pin_layers {M8 M9}
set max_port_register_distance 5.5

foreach lef $::env(FCTX_LEFS) {
  read_lef $lef
}
read_def $::env(FCTX_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set failures 0
proc fail {text} {
  global failures
  incr failures
  puts "FAIL $text"
}
proc pass {text} {
  puts "ok   $text"
}
proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# FLOW SETTINGS
set settings [dict create]
set config [open $::env(FCTX_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  if {![dict exists $settings $name]} {
    fail "settings: $name is not set in $::env(FCTX_CONFIG)"
    dict set settings $name ""
  }
}

# ROUTING LAYERS
set low [dict get $settings MIN_ROUTING_LAYER]
set high [dict get $settings MAX_ROUTING_LAYER]
if {[lsearch -exact $signal_layers $low] >= 0 && [lsearch -exact $signal_layers $high] >= 0
    && [lsearch -exact $signal_layers $low] <= [lsearch -exact $signal_layers $high]} {
  pass "routing layers: signals on $low to $high"
} else {
  fail "routing layers: signals on $low to $high, outside [lindex $signal_layers 0] to [lindex $signal_layers end]"
}
set supply_pin_found {}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply && $layer in $supply_pin_layers} {
        dict set supply_pin_found [$bterm getName] $layer 1
      }
      if {!$supply && $layer ni $signal_layers} {
        fail "routing layers: signal pin [$bterm getName] on $layer"
      }
    }
  }
}
foreach net {VDD VSS} {
  foreach layer $supply_pin_layers {
    if {[dict exists $supply_pin_found $net $layer]} {
      pass "supply pins: $net on $layer"
    } else {
      fail "supply pins: $net has no pin on $layer"
    }
  }
}

# MACROS
set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 12} {
  fail "macros: [llength $macros] found, 12 planned"
}
set grid [[ord::get_db_tech] getManufacturingGrid]
set rows_of_macros [dict create]
foreach inst $macros {
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macros: [$inst getName] off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macros: [$inst getName] is [$inst getOrient], not upright with its pins west (R0) or east (MY)"
  }
  dict lappend rows_of_macros $y $inst
}
set row_ys [lsort -integer -decreasing [dict keys $rows_of_macros]]
if {[llength $row_ys] != 2} {
  fail "macros: [llength $row_ys] rows, two planned"
}

# Pin edge of a macro: its LEF pins lie on the west edge, so R0 faces west
# and MY faces east.
proc pin_edge {inst} {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    return [list east [$box xMax]]
  }
  return [list west [$box xMin]]
}

set row_names {A B}
set row_ports {{u_port0 u_port1} {u_port2 u_port3}}
set row_boxes {}
foreach y $row_ys row_name $row_names ports $row_ports {
  if {$y eq ""} {
    break
  }
  set before $failures
  set members [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} \
    [dict get $rows_of_macros $y]]
  foreach inst $members {
    set port [lindex [split [$inst getName] /] 0]
    if {$port ni $ports} {
      fail "macros: [$inst getName] in row $row_name, which holds [join $ports { and }]"
    }
  }
  if {[llength $members] != 6} {
    fail "macros: row $row_name has [llength $members] macros, six planned"
    continue
  }
  set channels {}
  for {set pair 0} {$pair < 3} {incr pair} {
    set west [lindex $members [expr {2 * $pair}]]
    set east [lindex $members [expr {2 * $pair + 1}]]
    if {[lindex [pin_edge $west] 0] ne "west" || [lindex [pin_edge $east] 0] ne "east"} {
      fail "macros: pair [$west getName], [$east getName] does not face its pins outward"
    }
    set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    if {$gap > 0.5 || $gap < 0} {
      fail "macros: pair [$west getName], [$east getName] is not back to back (gap $gap um)"
    }
    if {$pair > 0} {
      set previous [lindex $members [expr {2 * $pair - 1}]]
      set width [um [expr {[lindex [pin_edge $west] 1] - [lindex [pin_edge $previous] 1]}]]
      lappend channels [format %.2f $width]
      if {$width < $min_channel_width} {
        fail "macros: channel of row $row_name between [$previous getName] and [$west getName] is $width um"
      }
    }
  }
  set box_xmin [[[lindex $members 0] getBBox] xMin]
  set box_xmax [[[lindex $members end] getBBox] xMax]
  set box_ymin [[[lindex $members 0] getBBox] yMin]
  set box_ymax [[[lindex $members 0] getBBox] yMax]
  lappend row_boxes [list $box_xmin $box_ymin $box_xmax $box_ymax $members]
  set shift [um [expr {([$core xMin] + [$core xMax]) / 2.0 - ($box_xmin + $box_xmax) / 2.0}]]
  if {$shift < [lindex $row_shift_range 0] || $shift > [lindex $row_shift_range 1]} {
    fail [format "macros: row %s centre lies %.2f um west of the core centre" $row_name $shift]
  }
  if {$failures == $before} {
    pass [format "macros: row %s, pairs back to back, channels %s um, %.2f um west of centre" \
      $row_name [join $channels {, }] $shift]
  }
}

# KEEP-OUTS
# No cell lies in a macro's halo, and every cell lies in the core.
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    lappend cells $inst
  }
}
set intruders 0
set outside 0
foreach inst $cells {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    incr outside
  }
  foreach macro $macros {
    set keep_out [$macro getBBox]
    if {[$box xMax] > [$keep_out xMin] - $halo_x && [$box xMin] < [$keep_out xMax] + $halo_x
        && [$box yMax] > [$keep_out yMin] - $halo_y && [$box yMin] < [$keep_out yMax] + $halo_y} {
      incr intruders
      if {$intruders <= 5} {
        fail "keep-outs: [$inst getName] lies in the halo of [$macro getName]"
      }
    }
  }
}
if {$intruders == 0} {
  pass "keep-outs: no cell in a macro halo ([um $halo_x] x [um $halo_y] um)"
} elseif {$intruders > 5} {
  fail "keep-outs: $intruders cells in macro halos in all"
}
if {$outside > 0} {
  fail "keep-outs: $outside cells outside the core"
}

# UTILIZATION BY REGION
# The regions follow the macro rows: fabric logic west of the rows and line
# logic east of them in each port's band, the channels between macro pairs,
# and the strips north of, between and south of the rows.
set regions {}
if {[llength $row_boxes] == 2} {
  lassign [lindex $row_boxes 0] a_xmin a_ymin a_xmax a_ymax a_members
  lassign [lindex $row_boxes 1] b_xmin b_ymin b_xmax b_ymax b_members
  set rows_xmin [expr {min($a_xmin, $b_xmin) - $halo_x}]
  set rows_xmax [expr {max($a_xmax, $b_xmax) + $halo_x}]
  set band [expr {([$core yMax] - [$core yMin]) / 4.0}]
  for {set port 0} {$port < 4} {incr port} {
    set top [expr {[$core yMax] - $port * $band}]
    lappend regions [list "port $port west" [$core xMin] [expr {$top - $band}] $rows_xmin $top]
    lappend regions [list "port $port east" $rows_xmax [expr {$top - $band}] [$core xMax] $top]
  }
  foreach row_box [list [lindex $row_boxes 0] [lindex $row_boxes 1]] name {A B} {
    lassign $row_box xmin ymin xmax ymax members
    for {set pair 1} {$pair < 3} {incr pair} {
      set west_box [[lindex $members [expr {2 * $pair - 1}]] getBBox]
      set east_box [[lindex $members [expr {2 * $pair}]] getBBox]
      lappend regions [list "row $name channel $pair" [expr {[$west_box xMax] + $halo_x}] $ymin \
        [expr {[$east_box xMin] - $halo_x}] $ymax]
    }
  }
  lappend regions [list "north of row A" $rows_xmin [expr {$a_ymax + $halo_y}] $rows_xmax [$core yMax]]
  lappend regions [list "between rows" $rows_xmin [expr {$b_ymax + $halo_y}] $rows_xmax [expr {$a_ymin - $halo_y}]]
  lappend regions [list "south of row B" $rows_xmin [$core yMin] $rows_xmax [expr {$b_ymin - $halo_y}]]
}

proc overlap {xmin ymin xmax ymax box} {
  set dx [expr {min($xmax, [$box xMax]) - max($xmin, [$box xMin])}]
  set dy [expr {min($ymax, [$box yMax]) - max($ymin, [$box yMin])}]
  if {$dx <= 0 || $dy <= 0} {
    return 0.0
  }
  return [expr {double($dx) * $dy}]
}

foreach region $regions {
  lassign $region name xmin ymin xmax ymax
  set free 0.0
  foreach row [$block getRows] {
    set free [expr {$free + [overlap $xmin $ymin $xmax $ymax [$row getBBox]]}]
  }
  set used 0.0
  foreach inst $cells {
    set used [expr {$used + [overlap $xmin $ymin $xmax $ymax [$inst getBBox]]}]
  }
  if {$free <= 0} {
    fail "utilization: region $name has no rows"
    continue
  }
  set share [expr {$used / $free}]
  set text [format "utilization: %-18s %5.1f%% of %7.1f um2" $name [expr {100 * $share}] [expr {$free / $dbu / $dbu}]]
  if {$share > $max_region_utilization} {
    fail $text
  } else {
    pass $text
  }
}

# PINS
# Each port group lies on its edge, in the order of the list, with port N in
# the N-th band of the west and east edges from the north.
proc pin_box {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return ""
  }
  return [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
}

proc expand {block groups} {
  set names {}
  foreach group $groups {
    if {[$block findBTerm $group] ne "NULL"} {
      lappend names $group
      continue
    }
    set bits {}
    foreach bterm [$block getBTerms] {
      if {[regexp "^${group}\\\[(\\d+)\\\]$" [$bterm getName] -> index]} {
        lappend bits [list $index [$bterm getName]]
      }
    }
    if {[llength $bits] == 0} {
      fail "pins: no port $group"
    }
    foreach bit [lsort -integer -decreasing -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

set checked_pins {}
proc check_edge {block edge names ymin ymax label} {
  upvar checked_pins checked_pins
  global die
  set previous ""
  set bad 0
  foreach name $names {
    lappend checked_pins $name
    set box [pin_box $block $name]
    if {$box eq ""} {
      fail "pins: $name is not placed"
      incr bad
      continue
    }
    switch $edge {
      west {set on_edge [expr {[$box xMin] == [$die xMin]}]; set key [expr {-[$box yMin]}]}
      east {set on_edge [expr {[$box xMax] == [$die xMax]}]; set key [expr {-[$box yMin]}]}
      north {set on_edge [expr {[$box yMax] == [$die yMax]}]; set key [$box xMin]}
    }
    if {!$on_edge} {
      fail "pins: $name is not on the $edge edge"
      incr bad
    }
    if {$edge ne "north" && ([$box yMin] < $ymin || [$box yMax] > $ymax)} {
      fail "pins: $name lies outside the band of $label"
      incr bad
    }
    if {$previous ne "" && $key <= $previous} {
      fail "pins: $name is out of order on the $edge edge"
      incr bad
    }
    set previous $key
  }
  if {$bad == 0} {
    pass "pins: $label, [llength $names] on the $edge edge in order"
  }
}

set band [expr {([$die yMax] - [$die yMin]) / 4.0}]
for {set port 0} {$port < 4} {incr port} {
  set top [expr {[$die yMax] - $port * $band}]
  check_edge $block west [expand $block [list fab${port}_data fab${port}_valid fab${port}_sof fab${port}_eof \
    fab${port}_half fab${port}_class fab${port}_delim fab${port}_ready fab${port}_credit]] \
    [expr {$top - $band}] $top "port $port fabric"
  check_edge $block east [expand $block [list pcs${port}_data pcs${port}_ctrl pcs${port}_ready rx${port}_rrdy \
    rx${port}_bbscr rx${port}_bbscs rx${port}_frame rx${port}_rdy_req]] \
    [expr {$top - $band}] $top "port $port line"
}
set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
check_edge $block west {fclk frst_n} [expr {$middle - $band / 4}] [expr {$middle + $band / 4}] "fabric clock and reset"
check_edge $block east {lclk lrst_n} [expr {$middle - $band / 4}] [expr {$middle + $band / 4}] "line clock and reset"
check_edge $block north [expand $block {mclk mrst_n reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata \
  tclk test_mode scan_en test_occ_en scan_in scan_out}] [$die yMin] [$die yMax] "register and test ports"
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $checked_pins [$bterm getName]] < 0} {
    fail "pins: [$bterm getName] belongs to no planned group"
  }
}

# PORT REGISTERS
# The first register behind each fabric, PCS and receive input and the last
# register before each such output lie next to the pin. The search passes
# buffers and inverters, and one gate more where it finds no register without
# one, since synthesis puts a synchronous reset or a load enable in front of
# some pin registers. A register that serves an output is measured at that
# output only.
source [file join [file dirname [info script]] .. flow port_search.tcl]

proc interface_of {bterm} {
  set name [$bterm getName]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  if {[string match fab* $name]} {
    return [expr {$input ? "fabric in" : "fabric out"}]
  }
  if {[string match pcs* $name]} {
    return [expr {$input ? "PCS ready" : "PCS out"}]
  }
  if {[string match rx* $name] && $input} {
    return "receive events"
  }
  return ""
}

proc pin_distance {bterm iterm} {
  set box [$bterm getBBox]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set inst_box [[$iterm getInst] getBBox]
    set x [expr {([$inst_box xMin] + [$inst_box xMax]) / 2}]
    set y [expr {([$inst_box yMin] + [$inst_box yMax]) / 2}]
  }
  return [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]]
}

set port_interfaces {"fabric in" "fabric out" "PCS out" "PCS ready" "receive events"}
set output_registers [dict create]
set port_registers [dict create]
set unregistered [dict create]
foreach bterm [$block getBTerms] {
  set interface [interface_of $bterm]
  if {$interface eq "" || [$bterm getIoType] eq "INPUT"} {
    continue
  }
  set driver [port_output_register [$bterm getNet]]
  if {$driver eq ""} {
    dict lappend unregistered $interface [$bterm getName]
    continue
  }
  dict set output_registers [[$driver getInst] getName] 1
  dict lappend port_registers $interface [list $bterm [list $driver]]
}
foreach interface $port_interfaces {
  if {![dict exists $port_registers $interface]} {
    dict set port_registers $interface {}
  }
}
foreach bterm [$block getBTerms] {
  set interface [interface_of $bterm]
  if {$interface eq "" || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set found [port_input_registers [$bterm getNet] 0]
  if {[llength $found] == 0} {
    set found [port_input_registers [$bterm getNet] 1]
  }
  set own {}
  foreach iterm $found {
    if {![dict exists $output_registers [[$iterm getInst] getName]]} {
      lappend own $iterm
    }
  }
  if {[llength $found] == 0} {
    dict lappend unregistered $interface [$bterm getName]
  } elseif {[llength $own] > 0} {
    dict lappend port_registers $interface [list $bterm $own]
  }
}

foreach interface $port_interfaces {
  if {[dict exists $unregistered $interface]} {
    set names [dict get $unregistered $interface]
    fail "port registers: $interface, no register behind [llength $names] ports, such as [lindex $names 0]"
  }
  set entries [dict get $port_registers $interface]
  if {[llength $entries] == 0} {
    fail "port registers: $interface, no port with a register found"
    continue
  }
  set farthest -1
  set over 0
  foreach entry $entries {
    lassign $entry bterm iterms
    foreach iterm $iterms {
      set distance [pin_distance $bterm $iterm]
      if {$distance > $farthest} {
        set farthest $distance
        set farthest_text "[$bterm getName] to [[$iterm getInst] getName]"
      }
      if {$distance > $max_port_register_distance} {
        incr over
      }
    }
  }
  set text [format "port registers: %-14s %3d ports, farthest %.1f um (%s)" \
    $interface [llength $entries] $farthest $farthest_text]
  if {$over > 0} {
    fail "$text, $over over $max_port_register_distance um"
  } else {
    pass $text
  }
}

# SCAN CHAINS
proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

proc domain_of {flop} {
  global clock_roots
  set iterm [$flop findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "none"
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return "none"
    }
    foreach {domain root} $clock_roots {
      if {[string match $root/* [$driver getName]]} {
        return $domain
      }
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return "none"
    }
  }
  return "none"
}

# What a scan net reaches through buffers and inverters: the scan inputs of
# flops and the scan output ports, each with the inversions on the way.
proc scan_successors {net {inversions 0} {depth 0}} {
  set found {}
  if {$net eq "NULL" || $depth > 6} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    set cell [master_of $iterm]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [regexp {^SDF} $cell]} {
      lappend found [list flop [$iterm getInst] $inversions]
    } elseif {$pin eq "A" && [regexp {^(BUF|INV)} $cell]} {
      set step [expr {[string match INV* $cell] ? 1 : 0}]
      lappend found {*}[scan_successors [[[$iterm getInst] findITerm Y] getNet] \
        [expr {$inversions + $step}] [expr {$depth + 1}]]
    }
  }
  return $found
}

set on_chain [dict create]
set chain_count 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set next [scan_successors [$bterm getNet]]
  if {[llength $next] == 0} {
    continue
  }
  incr chain_count
  set domains {}
  set length 0
  set inversions 0
  set last ""
  set out_port ""
  while {1} {
    if {[llength $next] != 1} {
      fail "scan: chain $index branches after [expr {$last eq {} ? {its scan input} : [$last getName]}]"
      break
    }
    lassign [lindex $next 0] kind object step
    incr inversions $step
    if {$kind eq "port"} {
      set out_port $object
      break
    }
    set flop $object
    if {[dict exists $on_chain [$flop getName]]} {
      fail "scan: chain $index meets [$flop getName] twice"
      break
    }
    dict set on_chain [$flop getName] $index
    incr length
    incr inversions
    set domain [domain_of $flop]
    if {$domain ni $domains} {
      lappend domains $domain
    }
    set last $flop
    set next [scan_successors [[$flop findITerm QN] getNet]]
  }

  set text "scan: chain $index, [join $domains /], $length flops, to $out_port"
  set bad 0
  if {$out_port ne "scan_out\[$index\]"} {
    fail "$text: does not end at scan_out\[$index\]"
    incr bad
  }
  if {[llength $domains] != 1 || [lindex $domains 0] eq "none"} {
    fail "$text: not inside one clock domain"
    incr bad
  }
  if {$length > $max_chain_length} {
    fail "$text: longer than $max_chain_length"
    incr bad
  }
  if {$last ne "" && [string match *sync_meta_q* [$last getName]]} {
    fail "$text: ends on the synchronizer stage [$last getName]"
    incr bad
  }
  if {$inversions % 2} {
    fail "$text: the scan output is the inverse of the scan input"
    incr bad
  }
  if {$bad == 0} {
    pass $text
  }
}
if {$chain_count == 0} {
  fail "scan: no chain starts at a scan_in port"
}

# Every flop is on a chain but those that the specification leaves unscanned.
set plain 0
set missed 0
foreach inst $cells {
  set cell [[$inst getMaster] getName]
  set name [$inst getName]
  set unscanned 0
  foreach pattern $unscanned_patterns {
    if {[string match $pattern $name]} {
      set unscanned 1
    }
  }
  if {[regexp {^SDF} $cell] && ![dict exists $on_chain $name]} {
    incr missed
    if {$missed <= 5} {
      fail "scan: $name is on no chain"
    }
  }
  if {[regexp {^(DFF|ASYNC)} $cell] && !$unscanned} {
    incr plain
    if {$plain <= 5} {
      fail "scan: $name is not a scan flop"
    }
  }
}
if {$missed + $plain == 0} {
  pass "scan: [dict size $on_chain] flops on $chain_count chains, none left out"
} elseif {$missed + $plain > 5} {
  fail "scan: [expr {$missed + $plain}] flops off the chains in all"
}

# Shift enable reaches every scan flop from scan_en through a tree of
# buffers and inverter pairs.
set enable_bad 0
set widest 0
set widest_net ""
foreach name [dict keys $on_chain] {
  set iterm [[$block findInst $name] findITerm SE]
  set reached 0
  set inversions 0
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    if {[$net getITermCount] > $widest} {
      set widest [$net getITermCount]
      set widest_net [$net getName]
    }
    if {[$net getBTermCount] > 0} {
      set reached [expr {[[lindex [$net getBTerms] 0] getName] eq "scan_en" && $inversions % 2 == 0}]
      break
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal] && [regexp {^(BUF|INV)} [master_of $candidate]]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[string match INV* [[$driver getMaster] getName]]} {
      incr inversions
    }
    set iterm [$driver findITerm A]
  }
  if {!$reached} {
    incr enable_bad
    if {$enable_bad <= 5} {
      fail "scan: the shift enable of $name does not come from scan_en through buffers"
    }
  }
}
if {$enable_bad == 0 && $widest <= $max_scan_enable_fanout} {
  pass "scan: shift enable through a tree, at most $widest loads a net"
} elseif {$widest > $max_scan_enable_fanout} {
  fail "scan: shift enable net $widest_net has $widest loads, more than $max_scan_enable_fanout"
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all checks passed"
