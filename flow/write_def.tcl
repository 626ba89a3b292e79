# DEF of the placed design, for pictures
read_db $::env(RESULT_DIR)/5_place.odb
write_def $::env(RESULT_DIR)/5_place.def
