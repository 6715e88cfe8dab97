foreach lib $::env(FCTX_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FCTX_NETLIST)
link_design $::env(FCTX_TOP)

# The file is read as a top reads it, without the project's environment.
foreach name [array names ::env SIGNOFF_*] {
  unset ::env($name)
}
read_sdc $::env(FCTX_MODE_SDC)
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
puts "views_sdc_check: $::env(FCTX_MODE_SDC) read, clocks [join $clocks {, }]"
