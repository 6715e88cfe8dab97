# Cells that hold repair put in front of the SRAM inputs: those added since
# ::before_hold was taken, on the chains of buffers and inverters that drive
# macro pins, back to the launching register.
proc sram_hold_cells {} {
  set block [ord::get_db_block]
  set counted [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(FCTX_MACRO_MASTER)} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      while {$driver ne "NULL"} {
        set cell [$driver getInst]
        set input [$cell findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
          break
        }
        if {![dict exists $::before_hold [$cell getName]]} {
          dict set counted [$cell getName] 1
        }
        set driver [[$input getNet] getFirstOutput]
      }
    }
  }
  return [dict size $counted]
}

# Clock latency per corner, hold at the SRAM inputs, and slack per clock.
proc report_stage {title} {
  set block [ord::get_db_block]
  puts "STAGE REPORT: $title"
  foreach corner {slow fast} {
    report_clock_latency -corner $corner -digits 1
  }

  set hold_worst ""
  set hold_missed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(FCTX_MACRO_MASTER)} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] in {wclk rclk}} {
        continue
      }
      set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_min]
      if {$slack eq "" || $slack > 1e20} {
        continue
      }
      if {$hold_worst eq "" || $slack < $hold_worst} {
        set hold_worst $slack
      }
      if {$slack < 0} {
        incr hold_missed
      }
    }
  }
  puts [format "SRAM inputs: worst hold slack %.1f ps, %d pins missing hold" $hold_worst $hold_missed]

  # Worst slack and the sum over failing endpoints, per clock group.
  foreach clock {fclk lclk mclk tclk} {
    foreach {check kind} {max setup min hold} {
      set worst [find_timing_paths -path_delay $check -path_group $clock -group_path_count 1]
      if {[llength $worst] == 0} {
        continue
      }
      set total 0.0
      set failing [find_timing_paths -path_delay $check -path_group $clock -slack_max 0 \
        -group_path_count 1000000 -endpoint_path_count 1]
      foreach path $failing {
        set total [expr {$total + [get_property $path slack]}]
      }
      puts [format "%-5s %-5s worst slack %8.1f ps, total %9.1f ps over %d endpoints" \
        $clock $kind [get_property [lindex $worst 0] slack] $total [llength $failing]]
    }
  }
  report_design_area
}
