read_db $::env(FCTX_ODB)
set block [ord::get_db_block]

# Tap cells have no logic and stay out of the netlist.
set physical_cells $::env(FCTX_PHYSICAL_CELLS)
write_verilog -remove_cells $physical_cells $::env(FCTX_NETLIST)

# COPY WITHOUT THE SCAN OUTPUTS
# The chains exist only after stitching, so the RTL has no scan path to
# compare them with. Their ports are removed here, in memory only, and the
# database file is left as placed.
set removed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name eq $::env(FCTX_SCAN_OUT) || [string match "$::env(FCTX_SCAN_OUT)\\\[*\\\]" $name]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {$removed == 0} {
  error "write_netlist: no port $::env(FCTX_SCAN_OUT) in the placed design"
}
write_verilog -remove_cells $physical_cells $::env(FCTX_NETLIST_NO_SCAN)
puts "write_netlist: $::env(FCTX_NETLIST), and a copy without $removed scan outputs"
