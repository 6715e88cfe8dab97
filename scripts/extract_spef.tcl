foreach lef $::env(FCTX_LEFS) {
  read_lef $lef
}
read_def $::env(FCTX_DEF)
set block [ord::get_db_block]

# A placed layout has no wires, and its checks estimate them instead.
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
if {$routed_nets == 0} {
  puts "extract_spef: no routed nets in $::env(FCTX_DEF), nothing extracted"
  exit 0
}

source [file join [file dirname [info script]] spef_names.tcl]
rename_for_spef $block
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FCTX_RCX_RULES)
write_spef $::env(FCTX_SPEF)
puts "extract_spef: $routed_nets routed nets extracted into $::env(FCTX_SPEF)"
