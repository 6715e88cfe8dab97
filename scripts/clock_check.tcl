set mode $::env(SIGNOFF_MODE)
set corner $::env(FCTX_CORNER)
set insertion_limit $::env(FCTX_INSERTION_LIMIT)
set skew_limit $::env(FCTX_SKEW_LIMIT)

# DESIGN AND LIBRARIES
if {[llength $::env(FCTX_LIBS)] == 0} {
  error "clock_check: no libraries given for corner $corner"
}
foreach lib $::env(FCTX_LIBS) {
  read_liberty $lib
}
foreach lef $::env(FCTX_LEFS) {
  read_lef $lef
}
read_def $::env(FCTX_DEF)
set block [ord::get_db_block]

# A bad case edits the design here, in memory only.
if {[info exists ::env(FCTX_EDIT_TCL)] && $::env(FCTX_EDIT_TCL) ne ""} {
  source $::env(FCTX_EDIT_TCL)
}

# TREES
# A sink is traced back through buffers and inverters to the root pin of
# its tree, the output of the clock controller or mux. The controllers' own
# flops run on the clock pin ahead of the controller and belong to no tree.
set trees {}
foreach {tree root} $::env(FCTX_CLOCK_ROOTS) {
  dict set trees $tree $root
}

proc trace_tree {iterm} {
  global trees
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list "" $depth "unconnected"]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list "" $depth "port [$bterm getName]"]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "" $depth "undriven net [$net getName]"]
    }
    set pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set ::tree_drivers($pin) 1
    dict for {tree root} $trees {
      if {$pin eq $root} {
        return [list $tree $depth $pin]
      }
    }
    set inputs {}
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal]} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] != 1} {
      return [list "" $depth "cell $pin"]
    }
    set iterm [lindex $inputs 0]
  }
  return [list "" $depth "more than 64 levels"]
}

# SINKS
# Every register clock pin, and the clock pins of the SRAM macros.
set sinks [all_registers -clock_pins]
set macro_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin_name $::env(FCTX_MACRO_CLOCK_PINS) {
    if {[$inst findITerm $pin_name] ne "NULL"} {
      lappend sinks [get_pins "[$inst getName]/$pin_name"]
      incr macro_pins
    }
  }
}

set unbuilt {}
set outside 0
set failures {}
set untraced {}
dict for {tree root} $trees {
  dict set members $tree {}
  dict set direct $tree 0
}
foreach sink $sinks {
  lassign [trace_tree [sta::sta_to_db_pin $sink]] tree depth origin
  if {$tree eq "" && [string match "port *" $origin]} {
    incr outside
    continue
  }
  if {$tree eq ""} {
    lappend untraced "[get_full_name $sink] ($origin)"
    continue
  }
  dict lappend members $tree $sink
  if {$depth == 0} {
    dict incr direct $tree
  }
}

# NO TREE YET
# A sink on the root net itself means that no tree was built for it. A sink
# that reaches neither a root nor a clock pin through buffers and inverters
# would be left out of every figure, so it fails.
if {[llength $untraced] > 0} {
  lappend failures "[llength $untraced] sinks reach no root, such as [lindex $untraced 0]"
}
dict for {tree root} $trees {
  set count [llength [dict get $members $tree]]
  if {$count == 0} {
    lappend failures "$tree: no sink traced to the root $root"
  } elseif {[dict get $direct $tree] > 0} {
    lappend unbuilt "$tree: no clock tree, [dict get $direct $tree] of $count sinks hang on the root $root"
  }
}

set report [open $::env(FCTX_CLOCK_REPORT) w]
puts $report "mode $mode, corner $corner, layout $::env(FCTX_DEF)"
puts $report "sinks [llength $sinks], of which $macro_pins SRAM clock pins and $outside ahead of the controllers"
if {[llength $unbuilt] > 0} {
  foreach line [concat $unbuilt $failures] {
    puts $report "FAIL $line"
    puts "clock_check: $mode $corner: $line"
  }
  close $report
  error "clock_check: no clock tree in [llength $unbuilt] of [dict size $trees] trees"
}

# CONSTRAINTS
# The tree is built, so the constraints propagate the clocks themselves.
# Insertion and skew are nominal figures, so the derates for on-chip
# variation are taken off again after the constraints are read.
set ::clock_tree_built 1
read_sdc $::env(FCTX_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate

# PARASITICS
# A routed layout comes with its extracted parasitics, which must cover
# every net of the trees. A placed one is estimated from the placement.
source [file join [file dirname [info script]] spef_names.tcl]
if {$::env(FCTX_SPEF) ne "" && [file exists $::env(FCTX_SPEF)]} {
  rename_for_spef $block
  read_spef $::env(FCTX_SPEF)
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  set unannotated 0
  set tree_unannotated {}
  foreach line [split $annotation "\n"] {
    if {[regexp {^\s*(\S+/\S+)(\s|$)} $line -> pin]} {
      incr unannotated
      if {[info exists ::tree_drivers([name_from_spef $pin])]} {
        lappend tree_unannotated [name_from_spef $pin]
      }
    }
  }
  if {[llength $tree_unannotated] > 0} {
    puts $report "FAIL parasitics: [llength $tree_unannotated] clock tree drivers without parasitics,\
      such as [lindex $tree_unannotated 0]"
    close $report
    error "clock_check: clock nets without parasitics in $::env(FCTX_SPEF)"
  }
  set parasitics "extracted ($::env(FCTX_SPEF)), every tree net annotated,\
    $unannotated drivers of other nets not"
} else {
  set routed_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      incr routed_nets
    }
  }
  source $::env(FCTX_SET_RC)
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
  if {$routed_nets > 0} {
    append parasitics " although $routed_nets nets are routed"
  }
}
puts $report "parasitics $parasitics, derates off, clocks propagated"

# INSERTION AND SKEW
# Arrivals of the rising edge at each sink, less the arrival at the clock's
# source pin, so that the driving cell of the pin does not count. A domain
# is every sink that one clock reaches in this mode: in shift, tclk reaches
# all three trees.
set domains {}
set sources {}
dict for {tree root} $trees {
  set unclocked {}
  foreach pin [dict get $members $tree] {
    set pin_clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $pin_clocks] != 1} {
      lappend unclocked "[name_from_spef [get_full_name $pin]] ([llength $pin_clocks] clocks)"
      continue
    }
    set clock [lindex $pin_clocks 0]
    if {![dict exists $sources $clock]} {
      set source [lindex [get_property [get_clocks $clock] sources] 0]
      dict set sources $clock [get_property $source arrival_max_rise]
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "-INF" || $arrival eq "INF"} {
      dict lappend domains $clock [list $tree "" [name_from_spef [get_full_name $pin]]]
    } else {
      dict lappend domains $clock [list $tree [expr {$arrival - [dict get $sources $clock]}] \
        [name_from_spef [get_full_name $pin]]]
    }
  }
  if {[llength $unclocked] > 0} {
    lappend failures "$tree: [llength $unclocked] sinks are reached by no clock or by more than one,\
      such as [lindex $unclocked 0]"
  }
}

proc spread {entries} {
  set earliest ""
  set latest ""
  set missing 0
  foreach entry $entries {
    lassign $entry tree insertion pin
    if {$insertion eq ""} {
      incr missing
      continue
    }
    if {$earliest eq "" || $insertion < [lindex $earliest 0]} {
      set earliest [list $insertion $pin]
    }
    if {$latest eq "" || $insertion > [lindex $latest 0]} {
      set latest [list $insertion $pin]
    }
  }
  return [list $earliest $latest $missing]
}

puts $report [format "%-6s %-14s %6s %9s %9s %8s  %s" domain trees sinks "min ps" "max ps" "skew ps" "latest sink"]
foreach clock [lsort [dict keys $domains]] {
  set entries [dict get $domains $clock]
  set domain_trees [lsort -unique [lmap entry $entries {lindex $entry 0}]]
  set rows [list [list $clock [join $domain_trees ,] $entries]]
  if {[llength $domain_trees] > 1} {
    foreach tree $domain_trees {
      lappend rows [list "" $tree [lsearch -all -inline -index 0 $entries $tree]]
    }
  }
  foreach row $rows {
    lassign $row name tree_names row_entries
    lassign [spread $row_entries] earliest latest missing
    if {$latest eq ""} {
      puts $report [format "%-6s %-14s %6d %9s %9s %8s" $name $tree_names [llength $row_entries] - - -]
    } else {
      set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
      puts $report [format "%-6s %-14s %6d %9.1f %9.1f %8.1f  %s" $name $tree_names [llength $row_entries] \
        [lindex $earliest 0] [lindex $latest 0] $skew [lindex $latest 1]]
    }
    if {$name eq ""} {
      continue
    }

    # Only a whole domain is judged.
    if {$missing > 0} {
      lappend failures "$clock: no arrival of the rising clock edge at $missing of [llength $row_entries] sinks"
    }
    if {$latest eq ""} {
      continue
    }
    puts "clock_check: [format {%-7s %-4s %-5s %6d sinks  insertion %6.1f to %6.1f ps  skew %5.1f ps} \
      $mode $corner $clock [llength $row_entries] [lindex $earliest 0] [lindex $latest 0] $skew]"
    if {[lindex $latest 0] > $insertion_limit} {
      lappend failures [format "%s: insertion %.1f ps over %s ps at %s" $clock [lindex $latest 0] \
        $insertion_limit [lindex $latest 1]]
    }
    if {$skew > $skew_limit} {
      lappend failures [format "%s: skew %.1f ps over %s ps, from %s to %s" $clock $skew $skew_limit \
        [lindex $earliest 1] [lindex $latest 1]]
    }
  }
}

foreach line $failures {
  puts $report "FAIL $line"
  puts "clock_check: $mode $corner: FAIL $line"
}
close $report
if {[llength $failures] > 0} {
  error "clock_check: [llength $failures] failures in mode $mode at corner $corner"
}
puts "clock_check: $mode $corner: every domain within $insertion_limit ps insertion and $skew_limit ps skew"
