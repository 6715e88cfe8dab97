foreach lef $::env(FCTX_LEFS) {
  read_lef $lef
}
read_def $::env(FCTX_DEF)

# Cells and macros only: the supply grid and the signal wires hide them.
save_image -width 1200 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  $::env(FCTX_IMAGE)
