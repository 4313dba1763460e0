read_db $::env(PLACED_DB)
write_def $::env(DEF_FILE)
