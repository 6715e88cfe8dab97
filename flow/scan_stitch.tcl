source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# FIRST PLACEMENT
# With every pin fixed the flow skips its placement before pin placement, so
# the places that the chains follow are made here.
set unplaced 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# CLOCK DOMAIN OF A FLOP
# The clock pin is traced back through buffers and gates to the clock
# controller or mux of its domain, or to a clock port.
proc clock_domain {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    foreach {domain root} $::env(FCTX_CLOCK_ROOTS) {
      if {[string match "$root/*" [$inst getName]]} {
        return $domain
      }
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc bus_ports {block name} {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${name}\\\[(\\d+)\\\]$" [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Removes a tie cell, buffer or inverter that drives nothing any more, and
# those before it that then drive nothing either.
proc remove_dead_driver {inst} {
  if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} {
    return
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    $iterm disconnect
    if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
      odb::dbNet_destroy $net
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set last [$net get1stITerm]
    if {[$net getITermCount] == 1 && [$net getBTermCount] == 0 && [$last isOutputSignal]} {
      remove_dead_driver [$last getInst]
    }
  }
}

# FLOPS BY DOMAIN
set flops {}
set untraced {}
foreach inst [$block getInsts] {
  if {![is_scan_flop [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_domain [$inst findITerm CLK]]
  if {$domain eq ""} {
    lappend untraced [$inst getName]
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend flops $domain [list [$inst getName] $inst $x $y]
}
if {[llength $untraced] > 0} {
  error "scan stitch: no clock domain found for [llength $untraced] flops, such as [lindex $untraced 0]"
}

# CHAINS PER DOMAIN
# Each domain gets the fewest chains within the length limit. The spare
# scan ports then split the domains with the longest chains.
set scan_in [bus_ports $block scan_in]
set scan_out [bus_ports $block scan_out]
set port_count [expr {min([llength $scan_in], [llength $scan_out])}]
set limit $::env(FCTX_SCAN_MAX_LENGTH)
set chain_count {}
set total 0
foreach domain [lsort [dict keys $flops]] {
  set count [llength [dict get $flops $domain]]
  dict set chain_count $domain [expr {($count + $limit - 1) / $limit}]
  incr total [dict get $chain_count $domain]
}
if {$total > $port_count} {
  error "scan stitch: $total chains of at most $limit flops need more than the $port_count scan ports"
}
while {$total < $port_count} {
  set longest ""
  set longest_length 0
  dict for {domain count} $chain_count {
    set length [expr {double([llength [dict get $flops $domain]]) / $count}]
    if {$length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr chain_count $longest
  incr total
}

# ORDER BY LOCATION
# A domain's flops are cut into strips of equal count from west to east. Each
# chain runs south through the west half of its strip and back north through
# the east half, so both of its ends lie near the scan ports on the north edge.
set chains {}
dict for {domain count} $chain_count {
  set members [lsort -real -index 2 [dict get $flops $domain]]
  set size [llength $members]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $size / $count}]
    set last [expr {($strip + 1) * $size / $count - 1}]
    set strip_members [lrange $members $first $last]
    set middle [expr {[llength $strip_members] / 2}]
    set order [concat \
      [lsort -real -decreasing -index 3 [lrange $strip_members 0 [expr {$middle - 1}]]] \
      [lsort -real -increasing -index 3 [lrange $strip_members $middle end]]]

    # Falling-edge flops lead, so that each bit moves one place per clock.
    set leading {}
    set trailing {}
    foreach member $order {
      if {[string match SDFL* [[[lindex $member 1] getMaster] getName]]} {
        lappend leading $member
      } else {
        lappend trailing $member
      }
    }
    set order [concat $leading $trailing]

    # No chain ends on a synchronizer's first stage.
    if {[string match *sync_meta_q* [lindex $order end 0]]} {
      set swap_index -1
      for {set i [expr {[llength $order] - 2}]} {$i >= 0} {incr i -1} {
        if {![string match *sync_meta_q* [lindex $order $i 0]]} {
          set swap_index $i
          break
        }
      }
      if {$swap_index < 0} {
        error "scan stitch: a chain of $domain holds only synchronizer first stages"
      }
      set moved [lindex $order $swap_index]
      set order [concat [lreplace $order $swap_index $swap_index] [list $moved]]
    }

    set x_sum 0.0
    foreach member $order {
      set x_sum [expr {$x_sum + [lindex $member 2]}]
    }
    lappend chains [list [expr {$x_sum / [llength $order]}] $domain $order]
  }
}
set chains [lsort -real -index 0 $chains]

# STITCH
# SDFH has only QN, so every flop inverts the shifted bit. A chain of odd
# length ends in an inverter, one of even length in a buffer, so that each
# scan output repeats its scan input.
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set se_pins {}
for {set index 0} {$index < [llength $chains]} {incr index} {
  lassign [lindex $chains $index] centre domain order
  set in_name [lindex $scan_in $index]
  set out_name [lindex $scan_out $index]
  set previous_net [port_net $block $in_name]
  set link 0
  foreach member $order {
    set inst [lindex $member 1]
    [$inst findITerm SI] connect $previous_net
    lappend se_pins [$inst findITerm SE]
    set qn [$inst findITerm QN]
    set previous_net [$qn getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "scan_link_${index}_$link"]
      $qn connect $previous_net
    }
    incr link
  }

  set out_net [port_net $block $out_name]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_dead_driver $driver
    }
  }
  set length [llength $order]
  set cell [expr {$length % 2 ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
  set out_cell [odb::dbInst_create $block [$db findMaster $cell] "scan_out_driver_$index"]
  [$out_cell findITerm A] connect $previous_net
  [$out_cell findITerm Y] connect $out_net
  lassign [[lindex $order end 1] getLocation] x y
  $out_cell setLocation $x $y
  $out_cell setPlacementStatus PLACED

  puts $report "chain $index domain $domain length $length in $in_name out $out_name end [string range $cell 0 3]"
  foreach member $order {
    puts $report "  [lindex $member 0]"
  }
  puts [format "scan chain %2d: %-5s %4d flops, %s to %s" $index $domain $length $in_name $out_name]
}
close $report

# SCAN ENABLE TREE
# Shift enable reaches every scan flop through buffers of at most 24 loads,
# grouped in chain order so that each buffer serves neighbouring flops. The
# tree is marked dont_touch, since timing-driven placement removes buffers
# that it did not make and repair would rebuild the tree by slew alone.
set fanout 24
set level 0
set loads $se_pins
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set tree {}
while {[llength $loads] > $fanout} {
  set inputs {}
  for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
    set group [lrange $loads $first [expr {$first + $fanout - 1}]]
    set name "scan_en_tree_${level}_[expr {$first / $fanout}]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm Y] connect $net
    lappend tree $buffer $net
    set x_sum 0
    set y_sum 0
    foreach pin $group {
      $pin connect $net
      lassign [[$pin getInst] getLocation] x y
      incr x_sum $x
      incr y_sum $y
    }
    $buffer setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend inputs [$buffer findITerm A]
  }
  set loads $inputs
  incr level
}
set scan_en_net [port_net $block scan_en]
foreach pin $loads {
  $pin connect $scan_en_net
}
foreach object $tree {
  $object setDoNotTouch 1
}
puts "scan enable: [llength $se_pins] flops through $level levels of buffers"
