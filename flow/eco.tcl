# Post-route ECO: timing on the extracted parasitics at both corners, and a
# repair round with incremental routing where either corner fails
set flow_dir [file dirname [info script]]
source [file join $flow_dir route.tcl]
source [file join $flow_dir clock_tree.tcl]
# The ECO runs alone at the end of the flow, and its detailed route takes
# about as long as the first one: it gets 14 threads.
set_thread_count 14

# The stage's outcome, one line, read by make signoff
proc write_status {text} {
  global result_dir
  set file [open $result_dir/9_eco_status.txt w]
  puts $file $text
  close $file
  puts "ECO: $text"
}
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
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental

  # Delay cells on paths that fail setup
  # Hold repair at SS and at FF each put HB4 delay cells on the scan input
  # paths, which then miss setup at SS by over 100 ps. A general setup
  # repair on the routed design did not finish a single pass in 20 minutes.
  # Instead, the delay cells in the buffer chain ahead of each endpoint under
  # 15 ps become BUFx2, about 95 ps less each at SS, as many as the slack
  # needs to reach 20 ps. With 10 ps, run f2 ended at +2.1 ps here and +4.2
  # ps at sign-off, on a scan input.
  foreach path [find_timing_paths -scenes slow -path_delay max -slack_max 15 -group_path_count 1000 -endpoint_path_count 1] {
    set need [expr {20.0 - [get_property $path slack]}]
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
  # Hold repair keeps 10 ps of setup slack. The scan inputs have the
  # narrowest window: half a clk_core period for setup in func, and 50 ps
  # more than func asks for hold in the flow's constraints, for the shift
  # mode's earlier reference. A delay cell is three times slower at SS than
  # at FF, so hold repair at FF with setup violations allowed put the setup
  # miss back at SS (run f2's global route: scan_in[0] -35.0 ps after its
  # hold repair). A hold miss that this leaves on a scan input shows in
  # sign-off's shift mode.
  repair_design -slew_margin 5 -cap_margin 5
  unset_dont_use [get_lib_cells {*/HB1xp67* */HB2xp67* */HB3xp67* */HB4xp67*}]
  repair_timing -hold -hold_margin 12 -setup_margin 10 -max_buffer_percent 5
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
  # New and resized cells keep one site from their neighbours. In run f1's
  # ECO, and again in run e1, an untouched scan-enable pin among new hold
  # buffers lost its access point in the router's second optimisation pass
  # (DRT-1231). Routing the nets of every abutting cell again as well (9,418
  # nets in run e1, against 946) did not prevent it.
  if {[llength $changed]} {
    set_placement_padding -instances [lmap inst $changed {sta::find_instance [$inst getName]}] -left 1 -right 1
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
  # The nets of every new or resized cell are routed again.
  set nets {}
  foreach inst $changed {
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
  puts "ECO: [llength $changed] new or resized cells, [dict size $nets] nets routed again"
  global_route -end_incremental
  global_connect

  # Detailed route, one attempt. If it stops, the routed database goes on
  # unchanged and the status file says that the ECO was not applied and why,
  # so that sign-off judges the layout that exists and the summary shows the
  # miss. A second attempt after destroying the wires of the cell named by
  # DRT-1231 starts the router over: in run e1 its first pass ended with
  # 14,092 violations, and it would have taken as long as a full detailed
  # route.
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $result_dir/9_eco_drc.rpt -droute_end_iter 64 -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    set status "applied: [llength $changed] new or resized cells"
  } else {
    set status "not applied: detailed route stopped with $message"
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
      append status ", no access point on $pin"
    }
  }
  write_status $status
  if {[string match applied* $status]} {
    write_db $result_dir/9_eco.odb
    extract_both $result_dir/9_eco.spef
  } else {
    # The copies take the time of this run, or make would take them for
    # outdated and run the stage again (run f5).
    foreach kind {odb spef} {
      file copy -force $result_dir/8_route.$kind $result_dir/9_eco.$kind
      file mtime $result_dir/9_eco.$kind [clock seconds]
    }
    exit 0
  }
} else {
  write_db $result_dir/9_eco.odb
  file copy -force $result_dir/8_route.spef $result_dir/9_eco.spef
  write_status "not needed: no violation on the routed database"
}
timing_summary $result_dir/9_eco_timing.txt
