foreach lef $::env(FCTX_LEFS) {
  read_lef $lef
}
read_def $::env(FCTX_DEF)

# Tap, fill and decap cells have no logic and stay out of the netlist.
write_verilog -remove_cells $::env(FCTX_PHYSICAL_CELLS) $::env(FCTX_NETLIST)
puts "def_netlist: $::env(FCTX_NETLIST) from $::env(FCTX_DEF)"
