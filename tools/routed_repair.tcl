# REPAIR ON EXTRACTED WIRES
# laypnr's repair of the routed design: it extracts with the kit's rules,
# repairs hold to the margin and any setup or limit that the new wires break,
# routes the changed nets again, extracts once more and takes back a round
# that made timing worse.
repair_routed_timing -hold_margin $::env(FCTX_ROUTED_HOLD_MARGIN) -setup_margin 0 \
  -extract_args [list -ext_model_file $::env(FCTX_RCX_RULES)]
