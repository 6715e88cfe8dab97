foreach lib $::env(FCTX_LIBS) {
  read_liberty $lib
}
read_db $::env(FCTX_ODB)

read_spef $::env(FCTX_SPEF)

# The layout tool's own settings for timing as sign-off does
set settings "no tool settings"
if {[info exists ::env(FCTX_TOOL_VIEWS_LIBERTY_TCL)]} {
  source $::env(FCTX_TOOL_VIEWS_LIBERTY_TCL)
  set settings "settings from $::env(FCTX_TOOL_VIEWS_LIBERTY_TCL)"
}

# The model is written without the ports' driving cells, which would count
# the clock port's driver into every arc.
set dropped 0
rename set_driving_cell {}
proc set_driving_cell {args} {
  incr ::dropped
}
read_sdc $::env(FCTX_MODE_SDC)
if {$dropped == 0} {
  error "views_liberty: $::env(FCTX_MODE_SDC) sets no driving cell, so it is not the expected file"
}

write_timing_model -library_name $::env(FCTX_LIBRARY) -cell_name $::env(FCTX_CELL) $::env(FCTX_LIBERTY)
puts "views_liberty: $::env(FCTX_LIBERTY), $dropped driving-cell lines left out, $settings"
