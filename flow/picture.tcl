foreach lef $::env(FCTX_LEFS) {
  read_lef $lef
}
read_def $::env(FCTX_DEF)

set width 1200
if {[info exists ::env(FCTX_IMAGE_WIDTH)]} {
  set width $::env(FCTX_IMAGE_WIDTH)
}

# Cells and macros only: the supply grid and the signal wires hide them.
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  $::env(FCTX_IMAGE)
