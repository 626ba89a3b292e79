# Route step of the post-route ECO, sourced by eco.tcl with ECO_STEP=route
#
# Detailed route of the database that the repair step placed. ECO_ROUTE_WIRES
# says which routed wires stay: "kept" (the default) keeps those of every net
# that no ECO step touched, and removes the wires of the nets in
# 9_eco_touched.txt (the repair and shift steps list the nets of every new,
# resized or joined cell) and in 9_eco_route_extra.txt; "none" removes every
# wire and routes the whole design from the global-route guides.
#
# The leaf, macro and repair steps measure on the routed parasitics, and a
# full route lays out the nets that they did not touch again. In run f13 it
# made two untouched upper clk_core branch nets 5.3 and 3.1 ps faster, and
# the register spread 41.7 ps against the leaf step's 38.2. In run f14 it
# took the slew of an untouched net from 287.8 ps, under the repair step's
# 288, to 358.5 ps at its loads, over sign-off's 320 (and other pins by up to
# 36%).
#
# Routed around kept wires, the router stopped in run f5's ECO and in run e6
# (a repair of 565 cells on run f5's routed database) in its third pass,
# after about 27 minutes, with DRT-1231 (no access point) on a pin that the
# repair had not touched: pass_out[63]$_DFF_P_/D. Then the nets of the pins
# that it names join 9_eco_route_extra.txt and make runs the step again, up
# to three routes with kept wires (ECO_ROUTE_ATTEMPT); after a third stop,
# or when a route leaves violations, the step asks for a full route. Make
# reads the mode of each route from 9_eco_route_next.txt, which it starts
# with "kept" and the step writes again after a stop; each stop goes to
# 9_eco_route_history.txt, which the final status quotes. A full
# route that stops is not retried: the routed database goes on unchanged and
# the status file says that the ECO was not applied and why, so that
# sign-off judges the layout that exists and the summary shows the miss.
set status_file [open $result_dir/9_eco_status.txt]
set placed [string trim [read $status_file]]
close $status_file
if {![regexp {^placed: (.*)$} $placed -> repaired]} {
  utl::error FLW 41 "ECO route: the repair step's status is '$placed', not 'placed'"
}

set wires [expr {[info exists ::env(ECO_ROUTE_WIRES)] ? $::env(ECO_ROUTE_WIRES) : "kept"}]
set attempt [expr {[info exists ::env(ECO_ROUTE_ATTEMPT)] ? $::env(ECO_ROUTE_ATTEMPT) : 1}]
if {$wires ni {kept none}} {
  utl::error FLW 50 "ECO route: ECO_ROUTE_WIRES is '$wires', not kept or none"
}
file delete -force $result_dir/9_eco_route_next.txt
# The first route starts the extra nets and the history empty.
if {$attempt == 1} {
  foreach name {extra history} {
    close [open $result_dir/9_eco_route_$name.txt w]
  }
}

proc append_line {path text} {
  set file [open $path a]
  puts $file $text
  close $file
}

# The repair and shift steps write the touched file; without it the step
# stops, since it could not tell which wires are stale.
set touched {}
if {$wires eq "kept"} {
  foreach name [concat [read_lines $result_dir/9_eco_touched.txt] [read_lines $result_dir/9_eco_route_extra.txt]] {
    dict set touched $name 1
  }
}

read_db $result_dir/9_eco_placed.odb
routing_setup
set removed 0
set kept 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {$wires eq "kept" && ![dict exists $touched [$net getName]]} {
    incr kept
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr removed
}
puts "ECO: route $attempt, wires of $removed nets removed, of $kept nets kept"
set how [expr {$wires eq "kept" ? "detailed route of the touched nets, route $attempt, wires of $kept nets kept" : "full detailed route, route $attempt"}]
set history [read_lines $result_dir/9_eco_route_history.txt]
if {[llength $history]} {
  append how "; before it: [join $history {; }]"
}

utl::teeStringBegin
set failed [catch {detailed_route -output_drc $result_dir/9_eco_drc.rpt -droute_end_iter 64 -verbose 1} message]
set log [utl::teeStringEnd]
set reason ""
set pins {}
if {$failed} {
  set reason "stopped with $message"
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
    append reason ", no access point on $pin"
    lappend pins $pin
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
if {$wires eq "kept"} {
  append_line $result_dir/9_eco_route_history.txt "route $attempt with kept wires $reason"
  set next none
  if {[llength $pins] && $attempt < 3} {
    # The nets of the pins without access point are routed again too.
    set block [ord::get_db_block]
    foreach pin $pins {
      set net "NULL"
      if {[regexp {^(.*)/([^/]+)$} $pin -> inst_name term]} {
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL" && [$inst findITerm $term] ne "NULL"} {
          set net [[$inst findITerm $term] getNet]
        }
      } else {
        set bterm [$block findBTerm $pin]
        if {$bterm ne "NULL"} {
          set net [$bterm getNet]
        }
      }
      if {$net eq "NULL"} {
        utl::error FLW 52 "ECO route: the router's pin $pin is not in the database"
      }
      append_line $result_dir/9_eco_route_extra.txt [$net getName]
    }
    set next kept
  }
  append_line $result_dir/9_eco_route_next.txt $next
  puts "ECO route: route $attempt with kept wires $reason; next route: $next"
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
