read_db $::env(FCTX_ODB)
write_def $::env(FCTX_DEF)
