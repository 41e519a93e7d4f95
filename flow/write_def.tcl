# DEF of one saved stage, for the checks and for tools that do not read the database

read_db $::env(RESULTS_DIR)/$::env(CID_DEF_STAGE).odb
write_def $::env(RESULTS_DIR)/$::env(CID_DEF_STAGE).def
