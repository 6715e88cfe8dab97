# Scan twin of a flop master: DFFHQNx2_ASAP7_75t_R gives SDFHx2_ASAP7_75t_R.
# Returns "" for cells that are no flops, and "none" for flops without a twin.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QN(x[123])(_ASAP7_75t_\w+)$} $master_name -> edge size suffix]} {
    return "SDF${edge}${size}${suffix}"
  }
  if {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master_name]} {
    return none
  }
  return ""
}

proc is_scan_flop {master_name} {
  return [regexp {^SDF[HL]x\d_ASAP7} $master_name]
}

proc is_unscanned {inst_name} {
  foreach pattern $::env(FCTX_UNSCANNED) {
    if {[string match $pattern $inst_name]} {
      return 1
    }
  }
  return 0
}
