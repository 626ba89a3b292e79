# Route step of the post-route ECO, sourced by eco.tcl with ECO_STEP=route
#
# Detailed route of the database that the repair step placed, from the
# global-route guides. ECO_ROUTE_WIRES says which routed wires stay:
# "clock" (the default) keeps those of every clock net that no ECO step
# touched, and removes all others; "none" removes every wire.
# The leaf and macro steps aim the clock arrivals on the routed parasitics,
# and a full route moved the untouched clock nets' wires: in run f13 the
# clk_core register spread went from 38.2 ps after those steps to 41.7 ps
# after the ECO's route, as two upper branch nets (clknet_2_3_0 and
# clknet_3_7_0 of the register tree) came out 5.3 and 3.1 ps faster with
# the same loads, and the registers below them up to 10.7 ps earlier.
# Routed incrementally, around the repair's nets only, the router stopped in
# its third pass, after about 27 minutes, with DRT-1231 on a pin that the
# repair had not touched and whose neighbourhood it had not changed:
# pass_out[63]$_DFF_P_/D in run f5's ECO and again in run e6 (a repair of
# 565 cells on run f5's routed database). Full detailed routes have ended
# without violations in every run (f1, f2, f5, f8 and the ECOs of f8, f11
# and f13). If the route with the clock wires kept stops or leaves
# violations, the step writes 9_eco_route_retry.txt with the reason and
# make runs it again with every wire removed. A full route that stops is
# not retried: the routed database goes on unchanged and the status file
# says that the ECO was not applied and why, so that sign-off judges the
# layout that exists and the summary shows the miss.
set status_file [open $result_dir/9_eco_status.txt]
set placed [string trim [read $status_file]]
close $status_file
if {![regexp {^placed: (.*)$} $placed -> repaired]} {
  utl::error FLW 41 "ECO route: the repair step's status is '$placed', not 'placed'"
}

set wires [expr {[info exists ::env(ECO_ROUTE_WIRES)] ? $::env(ECO_ROUTE_WIRES) : "clock"}]
if {$wires ni {clock none}} {
  utl::error FLW 50 "ECO route: ECO_ROUTE_WIRES is '$wires', not clock or none"
}
set retried ""
if {$wires eq "none" && [file exists $result_dir/9_eco_route_retry.txt]} {
  set file [open $result_dir/9_eco_route_retry.txt]
  set retried [string trim [read $file]]
  close $file
}
file delete -force $result_dir/9_eco_route_retry.txt
set touched {}
if {$wires eq "clock"} {
  # The repair and shift steps write the file; without it nothing is kept.
  set file [open $result_dir/9_eco_touched.txt]
  foreach name [split [string trim [read $file]] \n] {
    dict set touched $name 1
  }
  close $file
}

read_db $result_dir/9_eco_placed.odb
routing_setup
set removed 0
set kept 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {$wires eq "clock" && [$net getSigType] eq "CLOCK" && ![dict exists $touched [$net getName]]} {
    incr kept
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr removed
}
puts "ECO: wires of $removed nets removed, of $kept untouched clock nets kept"
set how [expr {$wires eq "clock" ? "detailed route with the wires of $kept untouched clock nets kept" : "full detailed route"}]
if {$retried ne ""} {
  append how ", after a route with the untouched clock wires kept $retried"
}

utl::teeStringBegin
set failed [catch {detailed_route -output_drc $result_dir/9_eco_drc.rpt -droute_end_iter 64 -verbose 1} message]
set log [utl::teeStringEnd]
set reason ""
if {$failed} {
  set reason "stopped with $message"
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
    append reason ", no access point on $pin"
  }
} else {
  set file [open $result_dir/9_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  if {$violations} {
    set reason "left $violations violations"
  }
}
if {$reason eq ""} {
  write_db $result_dir/9_eco.odb
  extract_both $result_dir/9_eco.spef
  write_status "applied: $repaired ($how)"
  timing_summary $result_dir/9_eco_timing.txt
  exit 0
}
if {$wires eq "clock"} {
  set file [open $result_dir/9_eco_route_retry.txt w]
  puts $file $reason
  close $file
  puts "ECO route: the route with the untouched clock wires kept $reason; make routes again with every wire removed"
  exit 0
}
set status "not applied: $how $reason"
write_status $status
# The copies take the time of this run, or make would take them for outdated
# and run the stage again (run f5).
foreach kind {odb spef} {
  file copy -force $result_dir/8_route.$kind $result_dir/9_eco.$kind
  file mtime $result_dir/9_eco.$kind [clock seconds]
}
exit 0
