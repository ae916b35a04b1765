read_db $::env(BUILD_DIR)/placed.odb
write_def $::env(BUILD_DIR)/placed.def
