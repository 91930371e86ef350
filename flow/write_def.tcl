read_db $::env(RESULTS_DIR)/$::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
