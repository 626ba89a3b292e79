# Route step of the post-route ECO, sourced by eco.tcl with ECO_STEP=route
#
# Detailed route of the database that the repair step placed, from the
# global-route guides with every wire removed. Routed incrementally, around
# the repair's nets only, the router stopped in its third pass, after about
# 27 minutes, with DRT-1231 on a pin that the repair had not touched and whose
# neighbourhood it had not changed: pass_out[63]$_DFF_P_/D in run f5's ECO
# and again in run e6 (a repair of 565 cells on run f5's routed database).
# Full detailed routes have ended without violations in every run (f1, f2,
# f5, f8 and the ECO of f8). A full route of the same database is
# deterministic at a fixed thread count, so a stop is not retried: the
# routed database goes on unchanged and the status file says that the ECO
# was not applied and why, so that sign-off judges the layout that exists
# and the summary shows the miss.
set status_file [open $result_dir/9_eco_status.txt]
set placed [string trim [read $status_file]]
close $status_file
if {![regexp {^placed: (.*)$} $placed -> repaired]} {
  utl::error FLW 41 "ECO route: the repair step's status is '$placed', not 'placed'"
}

read_db $result_dir/9_eco_placed.odb
routing_setup
set removed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "ECO: wires of $removed nets removed"

utl::teeStringBegin
set failed [catch {detailed_route -output_drc $result_dir/9_eco_drc.rpt -droute_end_iter 64 -verbose 1} message]
set log [utl::teeStringEnd]
if {!$failed} {
  write_db $result_dir/9_eco.odb
  extract_both $result_dir/9_eco.spef
  write_status "applied: $repaired (full detailed route)"
  timing_summary $result_dir/9_eco_timing.txt
  exit 0
}
set status "not applied: detailed route stopped with $message"
foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
  append status ", no access point on $pin"
}
write_status $status
# The copies take the time of this run, or make would take them for outdated
# and run the stage again (run f5).
foreach kind {odb spef} {
  file copy -force $result_dir/8_route.$kind $result_dir/9_eco.$kind
  file mtime $result_dir/9_eco.$kind [clock seconds]
}
exit 0
