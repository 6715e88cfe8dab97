read_db $::env(FCTX_ODB)

# Tap, fill and decap cells have no logic and stay out of the netlist for
# simulation and timing. The netlist for LVS keeps them and the supplies.
write_verilog -remove_cells $::env(FCTX_PHYSICAL_CELLS) $::env(FCTX_NETLIST)
write_verilog -include_pwr_gnd $::env(FCTX_NETLIST_PHYSICAL)
puts "views_netlist: $::env(FCTX_NETLIST) and $::env(FCTX_NETLIST_PHYSICAL)"
