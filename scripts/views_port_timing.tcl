foreach lib $::env(FCTX_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FCTX_NETLIST)
link_design $::env(FCTX_TOP)

# PORT CLOCKS
# The routed block takes each port's clock and load from the mode's SDC,
# whose port budgets are recorded here instead of set, since every port is
# timed from the clock edge itself as the model's arcs are. The model is
# given the same clocks and loads from the block's figures.
set port_clock [dict create]
set port_load [dict create]
set clock_period [dict create]
set derates {}

proc record_port_delay {words} {
  set clock ""
  for {set index 0} {$index < [llength $words]} {incr index} {
    if {[lindex $words $index] eq "-clock"} {
      set clock [lindex $words $index+1]
    }
  }
  if {$clock eq ""} {
    error "views_port_timing: a port delay without -clock"
  }
  foreach port [lindex $words end] {
    dict set ::port_clock [get_full_name $port] $clock
  }
}

if {[info exists ::env(FCTX_SPEF)]} {
  read_spef $::env(FCTX_SPEF)
  rename set_driving_cell {}
  proc set_driving_cell {args} {}
  foreach command {set_input_delay set_output_delay} {
    rename $command mode_$command
    proc $command {args} {
      record_port_delay $args
    }
  }
  rename set_timing_derate mode_set_timing_derate
  proc set_timing_derate {args} {
    if {[llength [lindex $args end]] == 1 && ![regexp {^_[0-9a-f]+_p_} [lindex $args end]]} {
      lappend ::derates $args
    }
    uplevel 1 [linsert $args 0 mode_set_timing_derate]
  }
  rename set_load mode_set_load
  proc set_load {args} {
    foreach port [lindex $args end] {
      dict set ::port_load [get_full_name $port] [lindex $args end-1]
    }
    uplevel 1 [linsert $args 0 mode_set_load]
  }
  read_sdc $::env(FCTX_MODE_SDC)
  foreach command {set_input_delay set_output_delay set_load set_timing_derate} {
    rename $command {}
    rename mode_$command $command
  }
  foreach clock [all_clocks] {
    dict set clock_period [get_name $clock] [get_property $clock period]
  }
} else {
  set given [open $::env(FCTX_PORT_CLOCKS)]
  foreach line [split [read $given] \n] {
    if {[lindex $line 0] eq "derate"} {
      set_timing_derate {*}[lrange $line 1 end]
      lappend derates [lrange $line 1 end]
    } elseif {[llength $line] == 4} {
      lassign $line port clock period load
      dict set port_clock $port $clock
      dict set clock_period $clock $period
      if {$load ne "-"} {
        dict set port_load $port $load
      }
    }
  }
  close $given
  dict for {clock period} $clock_period {
    create_clock -name $clock -period $period [get_ports $clock]
  }
  dict for {port load} $port_load {
    set_load $load [get_ports $port]
  }
}
if {[dict size $port_clock] == 0} {
  error "views_port_timing: no port has a clock"
}

# The model's checks hold the block's derates, and its clock-to-output arcs
# take them from the top, which is given the block's own here. Neither holds
# clock uncertainty, which the top sets for its own clocks.
if {[llength $derates] == 0} {
  error "views_port_timing: no derates, from the SDC or the block"
}
set_clock_uncertainty 0 [all_clocks]
dict for {port clock} $port_clock {
  if {[get_property [get_ports $port] direction] eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
}

# FIGURES
# Setup is the period less the worst setup slack from the input, hold the
# negated worst hold slack from it. Clock to output is the period less the
# worst setup slack at the output (late), and the worst hold slack there
# (early).
proc worst_slack {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
  if {[llength $ends] == 0} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

proc figure {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.2f $value]
}

set figures [open $::env(FCTX_FIGURES) w]
set clocks [open $::env(FCTX_FIGURES).clocks w]
foreach derate $derates {
  puts $clocks [list derate {*}$derate]
}
dict for {port clock} $port_clock {
  set period [dict get $clock_period $clock]
  set object [get_ports $port]
  set direction [get_property $object direction]
  if {$direction eq "input"} {
    set late [worst_slack max -from $object]
    set early [worst_slack min -from $object]
    set setup [expr {$late eq "" ? "" : $period - $late}]
    set hold [expr {$early eq "" ? "" : -$early}]
    puts $figures [join [list $port $direction $clock [figure $setup] [figure $hold]] \t]
  } else {
    set late [worst_slack max -to $object]
    set early [worst_slack min -to $object]
    set latest [expr {$late eq "" ? "" : $period - $late}]
    set earliest [expr {$early eq "" ? "" : $early}]
    puts $figures [join [list $port $direction $clock [figure $latest] [figure $earliest]] \t]
  }
  set load [expr {[dict exists $port_load $port] ? [dict get $port_load $port] : "-"}]
  puts $clocks [list $port $clock $period $load]
}
close $figures
close $clocks
puts "views_port_timing: [dict size $port_clock] ports into $::env(FCTX_FIGURES)"
