# ==================================================================
# database_def.tcl
# Layout database written out as DEF
# ==================================================================

read_db $::env(DATABASE)
write_def $::env(DEF)
