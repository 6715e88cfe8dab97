# CLOCK LEAF NETS
# laypnr's set_routing_layers -clock leaves out the nets that reach register
# and macro clock pins. set_net_routing holds them on the clock layers too,
# which the tree's estimates assumed.
set clock_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets [$net getName]
  }
}
set_net_routing -layers $::env(FCTX_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER) [get_nets $clock_nets]
puts "global route: [llength $clock_nets] clock nets held on $::env(FCTX_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)"
