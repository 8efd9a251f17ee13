read_db $::env(STAGE_ODB)
write_def [file rootname $::env(STAGE_ODB)].def
