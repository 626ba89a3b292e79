# Release 1.3 ECO on release 1.2's final database: ECO_STEP "edit" adds the
# cells of the patch plan in filler space and reconnects the load pin, and
# "check" times the touched nets in one mode at SS and FF after the route.
set flow_dir [file join [file dirname [info script]] .. .. flow]
source [file join $flow_dir route.tcl]
package require json
set_thread_count 8
set step $::env(ECO_STEP)
set prefix eco_ro_write_error

proc read_json {path} {
  set file [open $path]
  set text [read $file]
  close $file
  json::json2dict $text
}

proc write_lines {path lines} {
  set file [open $path w]
  puts $file [join $lines \n]
  close $file
}

proc is_fill {inst} {
  string match {*FILLER*} [[$inst getMaster] getName]
}

# Rows of filler and decap cells, each a list of {x width inst} sorted by x
proc fill_rows {block} {
  set rows {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(FILLER|DECAP)} $name]} continue
    lassign [$inst getLocation] x y
    dict lappend rows $y [list $x [[$inst getMaster] getWidth] $inst]
  }
  dict map {y cells} $rows {lsort -integer -index 0 $cells}
}

# Places an instance in the nearest run of abutting filler and decap cells
# that holds it with one free site on each side, and takes those fill cells
# out. The free sites keep the new pins apart from the neighbours' pins (the
# release 1.2 ECO pads its cells the same way), and the finish stage fills
# them again.
proc place_in_fill {inst target_x target_y} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set width [[$inst getMaster] getWidth]
  set best {}
  dict for {y cells} [fill_rows $block] {
    set start 0
    while {$start < [llength $cells]} {
      set end $start
      lassign [lindex $cells $start] run_x
      set run_end [expr {$run_x + [lindex $cells $start 1]}]
      while {$end + 1 < [llength $cells] && [lindex $cells [expr {$end + 1}] 0] == $run_end} {
        incr end
        set run_end [expr {$run_end + [lindex $cells $end 1]}]
      }
      set low [expr {$run_x + $site_width}]
      set high [expr {$run_end - $site_width - $width}]
      if {$high >= $low} {
        set x [expr {min(max($target_x - $width / 2, $low), $high)}]
        set x [expr {$run_x + (($x - $run_x) / $site_width) * $site_width}]
        set distance [expr {abs($x + $width / 2 - $target_x) + abs($y - $target_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $x $y [lrange $cells $start $end]]
        }
      }
      set start [expr {$end + 1}]
    }
  }
  if {$best eq ""} {
    utl::error FLW 62 "ECO: no filler space for [$inst getName]"
  }
  lassign $best distance x y run
  $inst setOrient [[lindex $run 0 2] getOrient]
  foreach cell $run {
    odb::dbInst_destroy [lindex $cell 2]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set dbu [$block getDbUnitsPerMicron]
  return [list [llength $run] [expr {double($distance) / $dbu}]]
}

if {$step eq "edit"} {
  file delete -force $result_dir/9_eco_status.txt $result_dir/9_eco_placed.odb $result_dir/9_eco_touched.txt
  set plan [read_json $result_dir/eco_plan.json]
  read_db $::env(RELEASE_DB)
  routing_setup
  set block [ord::get_db_block]
  global_route -start_incremental

  # Cells and nets of the patch
  set touched {}
  set added {}
  foreach cell [dict get $plan cells] {
    set master [[ord::get_db] findMaster [dict get $cell master]]
    set inst [odb::dbInst_create $block $master [dict get $cell name]]
    set output [odb::dbNet_create $block [dict get $cell output_net]]
    [$inst findITerm [dict get $cell output_pin]] connect $output
    lappend touched [$output getName]
    lappend added $inst
  }
  foreach cell [dict get $plan cells] {
    set inst [$block findInst [dict get $cell name]]
    dict for {pin name} [dict get $cell inputs] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 63 "ECO: net $name of the plan is not in the database"
      }
      [$inst findITerm $pin] connect $net
      lappend touched $name
    }
  }
  foreach change [dict get $plan reconnect] {
    set load [$block findInst [dict get $change inst]]
    if {$load eq "NULL"} {
      utl::error FLW 64 "ECO: load [dict get $change inst] of the plan is not in the database"
    }
    set iterm [$load findITerm [dict get $change pin]]
    lappend touched [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [$block findNet [dict get $change net]]
  }

  # Placement in filler space, in the order of the plan, beside the mean of
  # the pins that each cell connects to
  set report {}
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst || ![[$other getInst] isPlaced]} continue
        lassign [$other getAvgXY] found x y
        if {$found} {
          lappend xs $x
          lappend ys $y
        }
      }
    }
    set target_x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set target_y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    lassign [place_in_fill $inst $target_x $target_y] removed distance
    lassign [$inst getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    lappend report [format "%-24s %-22s at %8.3f %8.3f, %5.2f um from its pins' mean, %d fill cells out" \
      [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $distance $removed]
  }
  global_connect
  check_placement -verbose
  global_route -end_incremental

  set touched [lsort -unique $touched]
  write_lines $result_dir/9_eco_touched.txt $touched
  write_lines $result_dir/9_eco_edit.txt [concat $report [list "touched nets: [join $touched { }]"]]
  puts [join $report \n]
  write_db $result_dir/9_eco_placed.odb
  set file [open $result_dir/9_eco_status.txt w]
  puts $file "placed: [llength $added] cells of the patch plan, [llength [dict get $plan reconnect]] pin reconnected, [llength $touched] nets touched"
  close $file
  exit 0
}

if {$step eq "check"} {
  # The paths through the touched nets, and slew and capacitance everywhere,
  # on the ECO's extraction, in the sign-off mode named by ECO_CHECK_MODE
  set mode $::env(ECO_CHECK_MODE)
  read_db $result_dir/9_eco.odb
  read_corner_views
  read_constraints constraints/$mode.sdc
  source $platform/setRC.tcl
  foreach scene {slow fast} {
    read_spef -corner $scene $result_dir/9_eco.spef
  }
  set names [lsort -unique [split [string trim [read [open $result_dir/9_eco_touched.txt]]] \n]]
  set nets [get_nets -quiet $names]
  if {[llength $nets] != [llength $names]} {
    utl::error FLW 67 "ECO: [llength $names] touched nets listed, [llength $nets] found by the timer"
  }
  set lines {}
  set failing 0
  foreach scene {slow fast} {
    foreach kind {max min} {
      set path [lindex [find_timing_paths -through $nets -scenes $scene -path_delay $kind -sort_by_slack] 0]
      if {$path eq ""} {
        lappend lines [format "%-5s %-5s %-4s no timed path through the touched nets" $mode $scene $kind]
        continue
      }
      set slack [get_property $path slack]
      if {$slack < 0} {
        set failing 1
      }
      lappend lines [format "%-5s %-5s %-4s worst slack %8.1f ps through the touched nets, endpoint %s" $mode $scene $kind \
        $slack [get_full_name [get_property $path endpoint]]]
    }
  }
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  lappend lines "$mode slew violations $slew, capacitance violations $capacitance"
  if {$slew || $capacitance} {
    set failing 1
  }
  write_lines $result_dir/9_eco_check_$mode.txt $lines
  puts [join $lines \n]
  if {$failing} {
    utl::error FLW 65 "ECO: a touched path or a net misses its limit in mode $mode; see 9_eco_check_$mode.txt"
  }
  exit 0
}
utl::error FLW 66 "ECO: ECO_STEP is '$step', not edit or check"
