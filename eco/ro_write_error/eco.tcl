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

# Detailed route of the touched nets alone. The release 1.2 route step
# keeps the other nets' wires, but the router still lays out again the
# nets whose wires it finds in its way (run e7: 14 clock trunk nets and 9
# signal nets besides the 7 touched ones; the 14 are the nets with a
# non-default rule). Here other nets are held (ECO_ROUTE_HOLD, below, says
# which): for the route a held net becomes a special net whose wire shapes
# are copied into special wires, which the router takes as fixed, and
# afterwards the copies go and the nets are regular again, with their own
# wires and guides. Each
# held net's wire shapes are compared before and after, so that no held
# wire can change unseen. ECO_STEP=route writes 9_eco.odb, 9_eco.spef and the
# status "applied", or stops with an error.
proc read_names {path} {
  set file [open $path]
  set names [split [string trim [read $file]] \n]
  close $file
  lsearch -all -inline -not -exact $names ""
}

proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set bbox [$via getBBox]
        lappend shapes [list via $via [$via getName] [expr {[$shape xMin] - [$bbox xMin]}] [expr {[$shape yMin] - [$bbox yMin]}]]
      } else {
        set layer [$shape getTechLayer]
        lappend shapes [list rect $layer [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

if {$step eq "route"} {
  file delete -force $result_dir/9_eco.odb $result_dir/9_eco.spef $result_dir/9_eco_drc.rpt
  set status_file [open $result_dir/9_eco_status.txt]
  set placed [string trim [read $status_file]]
  close $status_file
  if {![regexp {^placed: (.*)$} $placed -> change]} {
    utl::error FLW 92 "ECO route: the edit step's status is '$placed', not 'placed'"
  }
  set touched {}
  foreach name [read_names $result_dir/9_eco_touched.txt] {
    dict set touched $name 1
  }
  # Nets that an earlier attempt's violations named are released: they stay
  # regular nets with their wires, which the router may then change.
  set attempt $::env(ECO_ROUTE_ATTEMPT)
  set released {}
  if {$attempt == 1} {
    close [open $result_dir/9_eco_route_released.txt w]
  }
  foreach name [read_names $result_dir/9_eco_route_released.txt] {
    dict set released $name 1
  }
  file delete -force $result_dir/9_eco_route_again.txt
  read_db $result_dir/9_eco_placed.odb
  routing_setup
  set block [ord::get_db_block]
  # Run e8's route had 0 violations in the router's own report and 7
  # corner-spacing misses on M2 and M3 at sign-off, each between a routed
  # net and a held neighbour: the router did not check that rule against
  # the held special wires. ECO_ROUTE_NEAR (um, default 0: off) releases from
  # the start every net with a path segment within that margin of a touched
  # net's global-route guide. In run e9 (0.1 um, 457 nets) the router laid
  # many of them out again and sign-off found 21 misses.
  set near [expr {[info exists ::env(ECO_ROUTE_NEAR)] ? $::env(ECO_ROUTE_NEAR) : 0}]
  # ECO_ROUTE_HOLD says which nets are held: "all" (the default, runs e8 and
  # e9) or "ndr", the nets with a non-default rule alone. Release 1.2's route
  # step laid out again exactly the 14 nets with a non-default rule, the
  # clock tree's root and trunk nets, which lie away from the change (run e7,
  # by a comparison of the start and final DEFs); with "ndr" they are held
  # and every other net stays a regular net with its wire, so that the
  # router checks every rule against it and may move it where the touched
  # nets need room.
  set hold [expr {[info exists ::env(ECO_ROUTE_HOLD)] ? $::env(ECO_ROUTE_HOLD) : "all"}]
  if {$hold ni {all ndr}} {
    utl::error FLW 97 "ECO route: ECO_ROUTE_HOLD is '$hold', not all or ndr"
  }
  set grow [expr {int($near * [$block getDbUnitsPerMicron])}]
  set areas {}
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || $near <= 0} continue
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend areas [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
  }
  # 1 if a path segment of the shapes crosses one of the areas; bound is
  # the box around them all, which most segments miss
  proc near_areas {shapes areas bound} {
    lassign $bound bx1 by1 bx2 by2
    foreach shape $shapes {
      if {[lindex $shape 0] ne "rect"} continue
      lassign $shape kind layer name sx1 sy1 sx2 sy2
      if {$sx2 < $bx1 || $sx1 > $bx2 || $sy2 < $by1 || $sy1 > $by2} continue
      foreach area $areas {
        lassign $area x1 y1 x2 y2
        if {$sx2 >= $x1 && $sx1 <= $x2 && $sy2 >= $y1 && $sy1 <= $y2} {
          return 1
        }
      }
    }
    return 0
  }
  if {[llength $areas]} {
    set bound [list {*}[lmap i {0 1} {tcl::mathfunc::min {*}[lmap area $areas {lindex $area $i}]}] \
      {*}[lmap i {2 3} {tcl::mathfunc::max {*}[lmap area $areas {lindex $area $i}]}]]
  }
  set near_count 0
  set regular 0
  set held {}
  set copies {}
  set cleared 0
  set shape_count 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[dict exists $touched [$net getName]]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
      continue
    }
    if {[dict exists $released [$net getName]]} continue
    if {$hold eq "ndr" && [$net getNonDefaultRule] eq "NULL"} {
      incr regular
      continue
    }
    set wire [$net getWire]
    set shapes [expr {$wire eq "NULL" ? {} : [wire_shapes $wire]}]
    if {[llength $areas] && [near_areas $shapes $areas $bound]} {
      dict set released [$net getName] 1
      incr near_count
      continue
    }
    # The router reads a special net's global-route guides as a regular
    # net's and stops (DRT-0218), so they go for the route and come back.
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    # The router empties a special net's regular wire when it writes its
    # result back (run e8: every held net's wire lost its shapes), so the
    # wire is detached for the route and attached again afterwards.
    if {$wire ne "NULL"} {
      $wire detach
    }
    lappend held [list $net $shapes $guides $wire]
    $net setSpecial
    if {![llength $shapes]} continue
    set swire [odb::dbSWire_create $net ROUTED]
    lappend copies $swire
    foreach shape $shapes {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via name x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        lassign $shape kind layer name x1 y1 x2 y2
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
      }
      incr shape_count
    }
  }
  puts "ECO route: $near_count nets released within $near um of [llength $areas] guides of the touched nets"
  puts "ECO route: attempt $attempt, [llength $held] nets held as special with $shape_count wire shapes,\
    wires of $cleared touched nets removed, [dict size $released] nets released, $regular nets without a non-default rule left\
    regular (hold: $hold)"

  # With release 1.2's access points in the database, the router crashed
  # while writing its own back (signal 11 in dbITerm::setAccessPoint, run
  # e8); it computes them again in any case.
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  # A violation that the held wires keep open does not close in later
  # iterations (run e8's first attempt kept one short through all 64, 23
  # minutes); 24 iterations, then release, serve better.
  # With every net but the held ones free to move (hold "ndr"), the router
  # gets release 1.2's route step's 64.
  set iterations [expr {$hold eq "ndr" ? 64 : 24}]
  if {[catch {detailed_route -output_drc $result_dir/9_eco_drc.rpt -droute_end_iter $iterations -verbose 1} message]} {
    utl::error FLW 93 "ECO route: the detailed route of the touched nets stopped: $message"
  }
  set file [open $result_dir/9_eco_drc.rpt]
  set report [read $file]
  close $file
  set violations [regexp -all -line {^\s*violation type:} $report]
  if {$violations} {
    # The held nets that the violations name are released for the next
    # attempt, up to the third; make runs the step again while
    # 9_eco_route_again.txt exists.
    set names {}
    foreach {line sources} [regexp -all -inline -line {^\s*srcs:\s*(.*)$} $report] {
      foreach source $sources {
        if {![regexp {^net:(.*)$} $source -> name]} continue
        set net [$block findNet $name]
        if {$net ne "NULL" && ![dict exists $touched $name] && ![dict exists $released $name]} {
          dict set names $name 1
        }
      }
    }
    if {$attempt >= 3 || ![dict size $names]} {
      utl::error FLW 94 "ECO route: attempt $attempt of 3 left $violations violations, naming [dict size $names] held nets; see 9_eco_drc.rpt"
    }
    set file [open $result_dir/9_eco_route_released.txt a]
    puts $file [join [dict keys $names] \n]
    close $file
    close [open $result_dir/9_eco_route_again.txt w]
    puts "ECO route: attempt $attempt left $violations violations; released for the next: [dict keys $names]"
    exit 0
  }

  # The held nets back as they were
  foreach swire $copies {
    odb::dbSWire_destroy $swire
  }
  set changed {}
  foreach entry $held {
    lassign $entry net shapes guides wire
    $net clearSpecial
    if {$wire ne "NULL"} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      $wire attach $net
    }
    foreach guide $guides {
      lassign $guide layer via_layer x1 y1 x2 y2 congested jumper terminal
      set copy [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
      $copy setIsJumper $jumper
      $copy setIsConnectedToTerm $terminal
    }
    # Compared by layer and via names and coordinates
    set now [expr {$wire eq "NULL" ? {} : [lmap shape [wire_shapes $wire] {lreplace $shape 1 1}]}]
    set before [lmap shape $shapes {lreplace $shape 1 1}]
    if {$now ne $before} {
      lappend changed [list [$net getName] $before $now]
    }
  }
  if {[llength $changed]} {
    set file [open $result_dir/9_eco_route_changed.txt w]
    foreach entry [lrange $changed 0 9] {
      lassign $entry name before now
      puts $file "$name\n  before: [lrange $before 0 5]\n  after:  [lrange $now 0 5]"
    }
    close $file
    utl::error FLW 95 "ECO route: [llength $changed] held nets' wires changed, first [lindex $changed 0 0]; see 9_eco_route_changed.txt"
  }
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      utl::error FLW 96 "ECO route: touched net $name has no wire after the route"
    }
  }
  set file [open $result_dir/9_eco_route_open.txt w]
  puts $file [join [dict keys $released] \n]
  close $file
  write_db $result_dir/9_eco.odb
  extract_both $result_dir/9_eco.spef
  set file [open $result_dir/9_eco_status.txt w]
  set how [expr {$hold eq "ndr" ? "the $regular nets without a non-default rule left regular with their wires, " : ""}]
  puts $file "applied: $change (detailed route of the [dict size $touched] touched nets in attempt $attempt, $how[dict size $released] nets released\
    ($near_count near the touched nets' guides, the rest named by violations), [llength $held] other nets held as special\
    nets, their wires unchanged)"
  close $file
  timing_summary $result_dir/9_eco_timing.txt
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
utl::error FLW 66 "ECO: ECO_STEP is '$step', not edit, route or check"
