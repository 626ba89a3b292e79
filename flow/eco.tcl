# Post-route ECO: timing on the extracted parasitics at both corners, and a
# repair round with incremental routing where either corner fails
set flow_dir [file dirname [info script]]
source [file join $flow_dir route.tcl]
source [file join $flow_dir clock_tree.tcl]

file delete -force $result_dir/9_eco_status.txt
read_db $result_dir/8_route.odb
routing_setup
foreach scene {slow fast} {
  read_spef -corner $scene $result_dir/8_route.spef
}
timing_summary $result_dir/9_eco_timing_before.txt

proc worst {scene kind} {
  get_property [lindex [find_timing_paths -scenes $scene -path_delay $kind -sort_by_slack] 0] slack
}
set failing 0
foreach scene {slow fast} {
  foreach kind {max min} {
    if {[worst $scene $kind] < 0} {
      set failing 1
    }
  }
}
if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
  set failing 1
}

if {$failing} {
  # Repair round
  # Cells already placed are locked, so that only new and resized cells
  # move. Every net whose pins changed loses its wires and is routed again.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental

  # Delay cells on paths that fail setup
  # Hold repair at SS and at FF each put HB4 delay cells on the scan input
  # paths, which then miss setup at SS by over 100 ps. A general setup
  # repair on the routed design did not finish a single pass in 20 minutes.
  # Instead, the delay cells in the buffer chain ahead of each failing
  # endpoint become BUFx2, about 95 ps less each at SS, as many as the slack
  # needs with 10 ps to spare.
  foreach path [find_timing_paths -scenes slow -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set need [expr {10.0 - [get_property $path slack]}]
    set net [[sta::sta_to_db_pin [get_property $path endpoint]] getNet]
    set delay_cells {}
    for {set depth 0} {$depth < 20} {incr depth} {
      set driver [net_driver $net]
      if {$driver eq ""} break
      set inst [$driver getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
      if {[string match HB* [[$inst getMaster] getName]]} {
        lappend delay_cells $inst
      }
      set net [[$inst findITerm A] getNet]
    }
    foreach inst $delay_cells {
      if {$need <= 0} break
      replace_cell [$inst getName] BUFx2_ASAP7_75t_R
      set need [expr {$need - 95.0}]
    }
  }

  # Slew and hold on the extracted wires
  # The margin of 12 ps covers the difference between this session, with both
  # corners loaded, and sign-off, which reads one corner at a time: 5 ps left
  # four SDI outputs and one register 3 ps short at FF.
  repair_design -slew_margin 5 -cap_margin 5
  unset_dont_use [get_lib_cells {*/HB1xp67* */HB2xp67* */HB3xp67* */HB4xp67*}]
  repair_timing -hold -hold_margin 12 -max_buffer_percent 5 -allow_setup_violations
  set_flow_dont_use

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
  # Nets routed again: those of every new or resized cell, and those of the
  # cells that abut it in its own and the adjacent rows, whose pin access the
  # new cells can change. An untouched scan-enable pin beside new hold
  # buffers lost its access point in the second optimisation pass of run
  # f1's ECO (DRT-1231). A reach of 3 um both ways took in 32,516 cells there.
  set nets {}
  set reach_x [expr {int(0.5 * $dbu)}]
  set reach_y [expr {int(0.3 * $dbu)}]
  set bucket_size [expr {5 * $dbu}]
  set buckets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend buckets [expr {[$box xMin] / $bucket_size}],[expr {[$box yMin] / $bucket_size}] $inst
  }
  set touched {}
  foreach inst $changed {
    set box [$inst getBBox]
    for {set bx [expr {([$box xMin] - $reach_x) / $bucket_size - 1}]} {$bx <= ([$box xMax] + $reach_x) / $bucket_size} {incr bx} {
      for {set by [expr {([$box yMin] - $reach_y) / $bucket_size - 1}]} {$by <= ([$box yMax] + $reach_y) / $bucket_size} {incr by} {
        if {![dict exists $buckets $bx,$by]} continue
        foreach other [dict get $buckets $bx,$by] {
          set obox [$other getBBox]
          if {[$obox xMax] >= [$box xMin] - $reach_x && [$obox xMin] <= [$box xMax] + $reach_x &&
              [$obox yMax] >= [$box yMin] - $reach_y && [$obox yMin] <= [$box yMax] + $reach_y} {
            dict set touched [$other getName] $other
          }
        }
      }
    }
    dict set touched [$inst getName] $inst
  }
  foreach inst [dict values $touched] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: [llength $changed] new or resized cells, [dict size $touched] cells with their neighbours, [dict size $nets] nets routed again"
  global_route -end_incremental
  global_connect

  # Detailed route. Where it stops on a pin without an access point
  # (DRT-1231), the nets of that pin's cell lose their wires too and it runs
  # again, once. If it stops again, the routed database goes on unchanged and
  # the status file says that the ECO was not applied, so that sign-off
  # judges the layout that exists and the summary shows the miss.
  set status ""
  for {set attempt 1} {$attempt <= 2} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $result_dir/9_eco_drc.rpt -droute_end_iter 64 -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      set status "applied: [llength $changed] new or resized cells, detailed route attempt $attempt"
      break
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {![llength $pins]} {
      set status "not applied: detailed route stopped with $message"
      break
    }
    set status "not applied: detailed route stopped with DRT-1231 in attempt $attempt"
    foreach {line pin} $pins {
      # The router prints the name as the database holds it, with its
      # brackets escaped.
      set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
      }
      if {$inst eq "NULL"} {
        utl::error FLW 31 "ECO: DRT-1231 names $pin, which is not in the database"
      }
      puts "ECO: $pin has no access point; the nets of [$inst getName] are routed again"
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  set file [open $result_dir/9_eco_status.txt w]
  puts $file $status
  close $file
  puts "ECO: $status"
  if {[string match applied* $status]} {
    write_db $result_dir/9_eco.odb
    extract_both $result_dir/9_eco.spef
  } else {
    file copy -force $result_dir/8_route.odb $result_dir/9_eco.odb
    file copy -force $result_dir/8_route.spef $result_dir/9_eco.spef
    exit 0
  }
} else {
  write_db $result_dir/9_eco.odb
  file copy -force $result_dir/8_route.spef $result_dir/9_eco.spef
  set file [open $result_dir/9_eco_status.txt w]
  puts $file "not needed: no violation on the routed database"
  close $file
}
timing_summary $result_dir/9_eco_timing.txt
