# MODE
# Sign-off sets SIGNOFF_MODE to func, shift or capture. Synthesis and layout
# leave it unset and get the flow mode: every clock is defined and test_mode
# and scan_en stay free, so that one run repairs the functional paths and the
# hold of the shift paths.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift capture}} {
  error "fctx.sdc: unknown SIGNOFF_MODE '$mode'"
}

# PORTS
set fabric_inputs [get_ports {fab*_data* fab*_valid fab*_sof fab*_eof fab*_half fab*_class* fab*_delim*}]
set fabric_outputs [get_ports {fab*_ready fab*_credit*}]
set line_inputs [get_ports {pcs*_ready rx*}]
set line_outputs [get_ports {pcs*_data* pcs*_ctrl*}]
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set test_inputs [get_ports {test_mode scan_en test_occ_en* scan_in*}]
set test_outputs [get_ports scan_out*]
set reset_inputs [get_ports {frst_n lrst_n mrst_n}]

# FABRIC CLOCK
create_clock -name fclk -period 1000 [get_ports fclk]
set_clock_uncertainty -setup 30 [get_clocks fclk]
set_clock_uncertainty -hold 8 [get_clocks fclk]

# LINE CLOCK
create_clock -name lclk -period 1107 [get_ports lclk]
set_clock_uncertainty -setup 33 [get_clocks lclk]
set_clock_uncertainty -hold 8 [get_clocks lclk]

# MANAGEMENT CLOCK
# In the test modes u_mclk_mux gives the mclk domain tclk.
if {$mode in {flow func}} {
  create_clock -name mclk -period 10000 [get_ports mclk]
  set_clock_uncertainty -setup 30 [get_clocks mclk]
  set_clock_uncertainty -hold 8 [get_clocks mclk]
}

# TEST CLOCK
if {$mode ne "func"} {
  create_clock -name tclk -period 10000 [get_ports tclk]
  set_clock_uncertainty -setup 30 [get_clocks tclk]
  set_clock_uncertainty -hold 8 [get_clocks tclk]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
switch $mode {
  flow {
    # The muxes in u_occ_fclk, u_occ_lclk and u_mclk_mux put tclk on the
    # trees of fclk, lclk and mclk, and test_mode and scan_en, which select
    # it, are free here. Only one clock passes a mux at a time.
    set_clock_groups -logically_exclusive -group [get_clocks tclk] -group [get_clocks {fclk lclk mclk}]
  }
  func {
    # Functional mode holds every test control low.
    set_case_analysis 0 [get_ports {test_mode scan_en test_occ_en*}]
    # With scan_en low every scan flop takes D, so the scan inputs select nothing.
    set_case_analysis 0 [get_ports scan_in*]
  }
  shift {
    # Shift: the muxes pass tclk to every scan flop, and the flops take SI.
    set_case_analysis 1 [get_ports {test_mode scan_en}]
    # The pulse gates stay shut while scan_en is high, whatever test_occ_en holds.
    set_case_analysis 0 [get_ports test_occ_en*]
  }
  capture {
    # Capture: the pulse gates drive fclk and lclk, and tclk clocks the mclk domain.
    set_case_analysis 1 [get_ports test_mode]
    # scan_en stays low through the launch and capture pulses.
    set_case_analysis 0 [get_ports scan_en]
    # A pattern opens one pulse gate. Both are timed open: the two domains are
    # asynchronous and their crossings are bounded below, so either pattern's
    # paths are among these.
    set_case_analysis 1 [get_ports test_occ_en*]
    # The flops take D during the pulses, so the scan inputs select nothing.
    set_case_analysis 0 [get_ports scan_in*]
  }
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {fclk lclk mclk tclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat $fabric_inputs $line_inputs $register_inputs $test_inputs $reset_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The register file has only a typical view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Port budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl

# FABRIC PORTS
if {$mode eq "shift"} {
  set edge [at_mean_arrival tclk]
} else {
  set edge [at_mean_arrival fclk]
}
set_input_delay {*}$edge -max 500 $fabric_inputs
set_input_delay {*}$edge -min 0 $fabric_inputs
set_output_delay {*}$edge -max 450 $fabric_outputs
set_output_delay {*}$edge -min 0 $fabric_outputs

# PCS AND RECEIVE PORTS
if {$mode eq "shift"} {
  set edge [at_mean_arrival tclk]
} else {
  set edge [at_mean_arrival lclk]
}
set_input_delay {*}$edge -max 400 [get_ports pcs*_ready]
set_input_delay {*}$edge -max 440 [get_ports rx*]
set_input_delay {*}$edge -min 0 $line_inputs
set_output_delay {*}$edge -max 440 $line_outputs
set_output_delay {*}$edge -min 0 $line_outputs

# REGISTER PORT
if {$mode in {flow func}} {
  set edge [at_mean_arrival mclk]
} else {
  set edge [at_mean_arrival tclk]
}
set_input_delay {*}$edge -max 4000 $register_inputs
set_input_delay {*}$edge -min 0 $register_inputs
set_output_delay {*}$edge -max 4000 $register_outputs
set_output_delay {*}$edge -min 0 $register_outputs

if {$mode eq "shift"} {
  # In shift the flops take SI, so the functional inputs feed only D pins
  # that are not selected.
  set_false_path -from [concat $fabric_inputs $line_inputs $register_inputs]
  # The tester reads the functional outputs only after capture, not in shift.
  set_false_path -to [concat $fabric_outputs $line_outputs $register_outputs]
}

# TEST PORTS
if {$mode ne "func"} {
  set edge [at_mean_arrival tclk]
  set_input_delay {*}$edge -max 4000 $test_inputs
  set_input_delay {*}$edge -min 0 $test_inputs
  set_output_delay {*}$edge -max 4000 $test_outputs
  set_output_delay {*}$edge -min 0 $test_outputs
}
# The chains are stitched in layout. Until then the scan outputs are tied
# low, and the bounds below are left out because they would match no path.
set chained 0
if {$mode in {func capture}} {
  foreach cell [get_fanin -to $test_outputs -flat -only_cells] {
    if {[string match {*DFF*} [get_property $cell ref_name]] || [string match {SDF*} [get_property $cell ref_name]]} {
      set chained 1
    }
  }
}
if {$mode eq "func" && $chained} {
  # Nothing samples the scan outputs in functional mode. They keep the room
  # that shift gives them, a tclk period less the tester's 4 ns.
  set_max_delay 6000 -to $test_outputs
}
if {$mode eq "capture" && $chained} {
  # The fclk and lclk chains do not shift in capture, and the tester reads
  # their outputs only once shift has resumed on tclk. They keep the room
  # that shift gives them.
  set_max_delay 10000 -from [get_clocks {fclk lclk}] -to $test_outputs
}

# RESETS
# The reset pins are asynchronous. Each reaches the first flop of its own
# synchronizer, and in test mode, through the bypass, the reset logic of its
# domain and the queues' synchronizers in the other fast domain. frst_n and
# lrst_n are bounded by the fclk period, the shorter of the two they reach.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {frst_n lrst_n}]
# mrst_n reaches only the mclk domain, and is bounded by one mclk period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports mrst_n]
# The reset pins are not timed against a clock, so they have no hold check.
set_false_path -hold -from $reset_inputs

# CROSSINGS
# A crossing starts at a register named *_xd_q*, or at the last flop of a
# reset synchronizer, whose level the queues take into their other domain.
# It ends at the D pin of a synchronizer's first flop (*sync_meta_q*) or of a
# register that takes held data (*_cdc_q*).
proc registers_named {patterns {clock {}}} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set named 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set named 1
      }
    }
    if {!$named} {
      continue
    }
    if {$clock ne {} && $clock ni [lmap one [get_property $pin clocks] {get_name $one}]} {
      continue
    }
    lappend found $cell
  }
  return $found
}

proc data_pins {cells} {
  set pins {}
  foreach cell $cells {
    lappend pins {*}[get_pins -of_objects $cell -filter "lib_pin_name == D"]
  }
  return $pins
}

# The bound into fclk and lclk is 1000 ps, the fclk period, since the Gray
# pointers between them change every fclk cycle and each bit must arrive
# within that cycle of the others. Into the mclk domain it is one mclk period.
switch $mode {
  func {set domains {fclk 1000 lclk 1000 mclk 10000}}
  flow {set domains {fclk 1000 lclk 1000 mclk 10000}}
  capture {set domains {fclk 1000 lclk 1000 tclk 10000}}
  shift {set domains {}}
}
foreach {clock bound} $domains {
  set senders {}
  foreach other [dict keys $domains] {
    if {$other ne $clock} {
      lappend senders {*}[registers_named {*_xd_q* u_*rst_sync*sync_out_q*} $other]
    }
  }
  set receivers [data_pins [registers_named {*sync_meta_q* *_cdc_q*} $clock]]
  if {[llength $senders] && [llength $receivers]} {
    # Crossing into this domain: bounded as above, without clock latency.
    set_max_delay $bound -ignore_clock_latency -from $senders -to $receivers
    # The receiving flop resolves or ignores a change that comes late or early.
    set_false_path -hold -from $senders -to $receivers
  }
}

if {$mode eq "shift"} {
  # Every tree carries tclk in shift and the scan flops take SI, so the D
  # pins that crossings feed are not used and their hold is not checked.
  # Proof that no such D pin is captured: every receiver named here is a
  # scan flop on a chain whose SE is driven from scan_en, which
  # make check-floorplan verifies flop by flop, and scan_en is 1 in shift.
  set_false_path -hold -from [registers_named {*_xd_q* u_*rst_sync*sync_out_q*}] -to [data_pins [registers_named {*sync_meta_q* *_cdc_q*}]]
}
