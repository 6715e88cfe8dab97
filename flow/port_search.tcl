# PORT REGISTER SEARCH
# The placement of the port registers and the floorplan check find them by
# these procedures, so that both mean the same registers.
proc port_buffer {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Data pins of the registers that an input reaches through buffers and
# inverters and at most the given number of logic gates.
proc port_input_registers {net gates} {
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net depth
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          lappend found $iterm
        }
      } elseif {[$master isBlock]} {
        continue
      } elseif {[port_buffer $inst] || $depth < $gates} {
        set next [output_of $inst]
        if {$next ne "NULL"} {
          lappend queue [list [$next getNet] [expr {[port_buffer $inst] ? $depth : $depth + 1}]]
        }
      }
    }
  }
  return $found
}

# Output pin of the register that drives an output through buffers and
# inverters only, or nothing.
proc port_output_register {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return $driver
    }
    if {![port_buffer $inst] || [$inst findITerm A] eq "NULL"} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
