set mode $::env(SIGNOFF_MODE)
set report_file $::env(FCTX_TIMING_REPORT)

# DESIGN AND LIBRARIES
if {[llength $::env(FCTX_LIBS)] == 0} {
  error "report_timing: no slow-corner libraries given"
}
foreach lib $::env(FCTX_LIBS) {
  read_liberty $lib
}
read_db $::env(FCTX_ODB)

# CONSTRAINTS AND PARASITICS
# A constraint file that can't be read stops the report here.
read_sdc $::env(FCTX_SDC)
source $::env(FCTX_SET_RC)
estimate_parasitics -placement

# SETUP PER CLOCK
# Slack and TNS are summed per endpoint over the capture clock's path group.
# Clocks are ideal, since no tree is built at this stage.
set clocks {}
foreach name {fclk lclk mclk tclk} {
  if {[llength [get_clocks -quiet $name]] > 0} {
    lappend clocks $name
  }
}
set summary {}
set missing {}
foreach clock $clocks {
  set ends [find_timing_paths -path_delay max -path_group $clock -sort_by_slack \
    -group_path_count 1000000 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    lappend summary [format "%-7s %-5s no path" $mode $clock]
    lappend missing $clock
    continue
  }

  # Rise and fall paths to one pin count once, at the worse of the two.
  set endpoint_slack [dict create]
  foreach end $ends {
    set pin [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $endpoint_slack $pin] || $slack < [dict get $endpoint_slack $pin]} {
      dict set endpoint_slack $pin $slack
    }
  }
  set worst [get_property [lindex $ends 0] slack]
  set tns 0.0
  set failing 0
  dict for {pin slack} $endpoint_slack {
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr failing
    }
  }
  lappend summary [format "%-7s %-5s WNS %9.1f ps  TNS %11.1f ps  %6d failing of %6d endpoints" \
    $mode $clock $worst $tns $failing [dict size $endpoint_slack]]
}
foreach clock {fclk lclk} {
  if {$clock ni $clocks} {
    lappend missing $clock
  }
}

# WORST PATHS
set worst_paths {}
foreach end [find_timing_paths -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1] {
  # Paths bounded by set_max_delay alone have no capture clock.
  set clock [get_property $end endpoint_clock]
  set clock_name [expr {[llength $clock] > 0 ? [get_name $clock] : "none"}]
  lappend worst_paths [list [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] $clock_name]
}
set worst_paths [lrange [lsort -real -index 0 $worst_paths] 0 9]

set report [open $report_file w]
puts $report "Setup at the slow corner after placement, mode $mode"
puts $report "Clocks are ideal, as no clock tree is built yet. Wires are estimated from the placement."
puts $report ""
puts $report "SLACK PER CLOCK"
foreach line $summary {
  puts $report $line
}
puts $report ""
puts $report "WORST PATHS"
puts $report [format "%10s  %-6s  %s" "slack ps" clock "startpoint -> endpoint"]
foreach path $worst_paths {
  lassign $path slack from to clock
  puts $report [format "%10.1f  %-6s  %s -> %s" $slack $clock $from $to]
}
close $report

foreach line $summary {
  puts "place-timing: $line"
}
if {[llength $missing] > 0} {
  error "report_timing: no setup path found for [join [lsort -unique $missing] {, }] in mode $mode"
}
