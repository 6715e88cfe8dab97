foreach lef $::env(FCTX_LEFS) {
  read_lef $lef
}
read_def $::env(FCTX_DEF)

# CORNERS
# Every corner is loaded, so that the port budgets take the register nearest
# the mean clock arrival at all of them.
set corners $::env(FCTX_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(FCTX_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
foreach corner $corners {
  set spef $::env(FCTX_SPEF_$corner)
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
}

# RECORDING
# Each constraint command that the SDC file itself calls is recorded with its
# objects by name and the line that called it, and then runs as usual.
set sdc_file [file normalize $::env(FCTX_SDC)]
set recorded {}
set recorded_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_propagated_clock
  set_clock_groups set_case_analysis set_driving_cell set_load set_input_transition
  set_timing_derate set_input_delay set_output_delay set_false_path set_max_delay
  set_min_delay set_multicycle_path set_disable_timing
}

proc object_kind {word} {
  if {[regexp {^_[0-9a-f]+_p_(\w+)$} $word -> kind]} {
    return $kind
  }
  return ""
}

# Flat names may hold the divider, which a reader of the netlist must see escaped.
proc sdc_name {name} {
  return [string map {/ \\/} $name]
}

proc pin_name {pin} {
  set full [get_full_name $pin]
  set instance [get_full_name [$pin instance]]
  if {$instance eq ""} {
    return $full
  }
  return "[sdc_name $instance]/[string range $full [string length $instance]+1 end]"
}

proc object_query {objects} {
  set kinds [lsort -unique [lmap object $objects {object_kind $object}]]
  if {[llength $kinds] != 1} {
    error "mode_sdc: a list mixes objects of kinds $kinds"
  }
  switch [lindex $kinds 0] {
    Port {set query get_ports; set names [lmap object $objects {get_full_name $object}]}
    Pin {set query get_pins; set names [lmap object $objects {pin_name $object}]}
    Instance {set query get_cells; set names [lmap object $objects {sdc_name [get_full_name $object]}]}
    Net {set query get_nets; set names [lmap object $objects {sdc_name [get_full_name $object]}]}
    Clock {set query get_clocks; set names [lmap object $objects {get_name $object}]}
    LibertyCell {set query get_lib_cells; set names [lmap object $objects {string cat */ [get_name $object]}]}
    default {error "mode_sdc: no query for objects of kind [lindex $kinds 0]"}
  }
  set names [lsort -unique $names]
  if {[llength $names] == 1} {
    return "\[$query {[lindex $names 0]}\]"
  }
  return "\[$query {\n    [join $names "\n    "]\n  }\]"
}

proc sdc_word {word} {
  if {[llength $word] > 0 && [object_kind [lindex $word 0]] ne ""} {
    return [object_query $word]
  }
  if {[string is double -strict $word] || [regexp {^-?[A-Za-z_][\w.]*$} $word]} {
    return $word
  }
  return "{$word}"
}

# The wrapper's own lines must read as Tcl lists, since the timer's own
# procedures parse the commands of the frames that called them.
proc record_call {command words} {
  set caller [info frame -2]
  if {[dict get $caller type] eq "source" && [file normalize [dict get $caller file]] eq $::sdc_file} {
    lappend ::recorded [list [dict get $caller line] $command [lmap word $words {sdc_word $word}]]
  }
}

foreach command $recorded_commands {
  if {[info commands ::$command] eq ""} {
    continue
  }
  rename ::$command ::mode_sdc_$command
  proc ::$command {args} "record_call $command \$args\nuplevel 1 \[linsert \$args 0 ::mode_sdc_$command\]"
}

set ::env(SIGNOFF_MODE) $::env(FCTX_MODE)
set ::clock_tree_built 1
if {[catch {source $::env(FCTX_SDC)} message]} {
  puts $::errorInfo
  exit 1
}

# REASONS
# The reason of a command is the nearest comment above it in its own block,
# and then that of each block that holds it, outermost first.
set source_file [open $::env(FCTX_SDC)]
set lines [split [read $source_file] \n]
close $source_file

proc indent {text} {
  return [expr {[string length $text] - [string length [string trimleft $text]]}]
}

proc is_comment {text} {
  return [string match "#*" [string trimleft $text]]
}

# Returns {first last} of the comment block that leads line number, and the
# line number of the block opener that holds it (0 at file level).
proc scope_comment {lines number} {
  set depth [indent [lindex $lines $number-1]]
  set block {}
  set opener 0
  for {set at [expr {$number - 1}]} {$at >= 1} {incr at -1} {
    set text [lindex $lines $at-1]
    if {[string trim $text] eq ""} {
      if {$depth == 0} {
        break
      }
      continue
    }
    if {[is_comment $text] && [indent $text] <= $depth && $block eq ""} {
      set first $at
      while {$first > 1 && [is_comment [lindex $lines $first-2]] && [indent [lindex $lines $first-2]] == [indent $text]} {
        incr first -1
      }
      set block [list $first $at]
      set at $first
      continue
    }
    if {![is_comment $text] && [indent $text] < $depth && [string match "*\{" [string trimright $text]]} {
      set opener $at
      break
    }
  }
  return [list $block $opener]
}

proc reasons {lines number} {
  set blocks {}
  while {$number > 0} {
    lassign [scope_comment $lines $number] block number
    if {$block ne ""} {
      set blocks [linsert $blocks 0 $block]
    }
  }
  return $blocks
}

# WRITING
set out [open $::env(FCTX_MODE_SDC) w]
puts $out "# Mode $::env(FCTX_MODE) of [file tail $::env(FCTX_SDC)], with its objects and port budgets"
puts $out "# resolved on the routed layout [file tail $::env(FCTX_DEF)] by scripts/mode_sdc.tcl."
puts $out "# Times in ps, loads in fF. A port budget counts from the clock arrival at its"
puts $out "# -reference_pin, the port register nearest the mean arrival at every corner."
set shown {}
foreach entry $recorded {
  lassign $entry number command words
  set blocks [reasons $lines $number]
  foreach block $blocks {
    if {$block ni $shown} {
      puts $out ""
      lassign $block first last
      foreach text [lrange $lines $first-1 $last-1] {
        puts $out [string trim $text]
      }
    }
  }
  set shown $blocks
  puts $out "$command [join $words { }]"
}
close $out
puts "mode_sdc: mode $::env(FCTX_MODE), [llength $recorded] commands into $::env(FCTX_MODE_SDC)"
