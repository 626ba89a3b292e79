# Fill, final database and DEF
set flow_dir [file dirname [info script]]
source [file join $flow_dir platform.tcl]
set result_dir $::env(RESULT_DIR)
set_thread_count 8

read_db $result_dir/9_trim.odb

# Filler and decap in every gap of the rows
# Each gap takes fill of its neighbours' threshold voltage, so all three
# flavours are offered.
set fill {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill
global_connect
check_placement -verbose
check_supplies

# The database and DEF are written before any extraction, which would drop
# the router's patches.
write_db $result_dir/final.odb
write_def $result_dir/final.def
