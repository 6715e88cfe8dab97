foreach lef $::env(FCTX_LEFS) {
  read_lef $lef
}
read_def $::env(FCTX_DEF)

# The technology LEF has no via resistance. It is taken from the platform's
# wire settings, in kilohm there and in ohm here.
set settings [open $::env(FCTX_SET_RC)]
set vias 0
foreach line [split [read $settings] \n] {
  if {[regexp {^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohm]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohm * 1000.0}]
    incr vias
  }
}
close $settings
if {$vias == 0} {
  error "views_spef: no via resistance in $::env(FCTX_SET_RC)"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FCTX_RCX_RULES)
write_spef $::env(FCTX_SPEF)
puts "views_spef: $::env(FCTX_SPEF), $vias via layers with resistance"
