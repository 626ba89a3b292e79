# Route step of the post-route ECO, sourced by eco.tcl with ECO_STEP=route
#
# Detailed route of the database that the repair step placed, from the
# global-route guides with every wire removed. Routed incrementally, around
# the repair's nets only, the router stopped in its third pass, after about
# 27 minutes, with DRT-1231 on a pin that the repair had not touched and whose
# neighbourhood it had not changed: pass_out[63]$_DFF_P_/D in run f5's ECO
# and again in run e6 (a repair of 565 cells on run f5's routed database).
# Full detailed routes have ended without violations in every run.
# A stop with DRT-1231 adds the named pins to 9_eco_access.txt and ends this
# session with code 3; make then starts the step again, and the nets on
# those pins are reported as routed again. After ECO_ATTEMPTS stops, or a
# stop with no pin named, the routed database goes on unchanged and the
# status file says that the ECO was not applied and why, so that sign-off
# judges the layout that exists and the summary shows the miss.
set attempt [expr {[info exists ::env(ECO_ATTEMPT)] ? $::env(ECO_ATTEMPT) : 1}]
set attempts [expr {[info exists ::env(ECO_ATTEMPTS)] ? $::env(ECO_ATTEMPTS) : 1}]
set status_file [open $result_dir/9_eco_status.txt]
set placed [string trim [read $status_file]]
close $status_file
if {![regexp {^placed: (.*)$} $placed -> repaired]} {
  utl::error FLW 41 "ECO route: the repair step's status is '$placed', not 'placed'"
}

read_db $result_dir/9_eco_placed.odb
routing_setup
set block [ord::get_db_block]
set access_pins {}
if {[file exists $result_dir/9_eco_access.txt]} {
  set file [open $result_dir/9_eco_access.txt]
  set access_pins [split [string trim [read $file]] \n]
  close $file
}
foreach pin $access_pins {
  if {![regexp {^(.*)/([^/]+)$} $pin -> name terminal] || [set inst [$block findInst $name]] eq "NULL" ||
      [set iterm [$inst findITerm $terminal]] eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
    utl::error FLW 42 "ECO route: no net on pin $pin"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "ECO: wires of [$net getName] removed for $pin"
}

set removed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "ECO: wires of $removed nets removed"

utl::teeStringBegin
set failed [catch {detailed_route -output_drc $result_dir/9_eco_drc.rpt -droute_end_iter 64 -verbose 1} message]
set log [utl::teeStringEnd]
set note "full detailed route, attempt $attempt"
if {[llength $access_pins]} {
  append note ", after DRT-1231 on [join $access_pins {, }]"
}
if {!$failed} {
  write_db $result_dir/9_eco.odb
  extract_both $result_dir/9_eco.spef
  write_status "applied: $repaired ($note)"
  timing_summary $result_dir/9_eco_timing.txt
  exit 0
}
set new_pins {}
foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
  if {$pin ni $access_pins && $pin ni $new_pins} {
    lappend new_pins $pin
  }
}
if {[llength $new_pins] && $attempt < $attempts} {
  set file [open $result_dir/9_eco_access.txt a]
  puts $file [join $new_pins \n]
  close $file
  write_status $placed
  puts "ECO: detailed route stopped with DRT-1231 on [join $new_pins {, }]; make starts it again"
  exit 3
}
set status "not applied: detailed route stopped with $message ($note)"
foreach pin $new_pins {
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
