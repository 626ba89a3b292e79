# Routing: global route with repair (ROUTE_STEP=global), then detailed
# route and extraction (ROUTE_STEP=detailed)
set flow_dir [file dirname [info script]]
source [file join $flow_dir platform.tcl]
source [file join $flow_dir corners.tcl]
set result_dir $::env(RESULT_DIR)
set_thread_count 8

proc timing_summary {file} {
  set report [open $file w]
  foreach scene {slow fast} {
    foreach kind {max min} {
      set paths [find_timing_paths -scenes $scene -path_delay $kind -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
      set total 0.0
      foreach path $paths {
        set total [expr {$total + [get_property $path slack]}]
      }
      set worst [get_property [lindex [find_timing_paths -scenes $scene -path_delay $kind -sort_by_slack] 0] slack]
      puts $report [format "%-5s %-4s WNS %8.1f ps TNS %10.1f ps failing %6d" $scene $kind $worst $total [llength $paths]]
    }
  }
  close $report
  puts [read [open $file]]
}

# Signals on M2 to M7 (M1 for pin access only), clocks on M4 to M7. M8 and
# M9 carry the supply mesh.
proc routing_setup {} {
  global platform
  read_corner_views
  set ::clock_tree_built 1
  read_constraints constraints/flow.sdc
  set_flow_dont_use
  source $platform/setRC.tcl
  set_routing_layers -signal M2-M7 -clock M4-M7
}

proc extract_both {spef} {
  global platform
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach scene {slow fast} {
    read_spef -corner $scene $spef
  }
}

if {![info exists ::env(ROUTE_STEP)]} {
  return
}
if {$::env(ROUTE_STEP) eq "global"} {
  read_db $result_dir/6_cts.odb
  routing_setup

  # The tree builder's double-spacing rule stays on each clock port's net
  # after the port buffer has taken its loads. Between the M2 rails at the
  # core's edge, the clk_core pin then found no path to its buffer in
  # detailed routing (DRT-0255). These nets are a few microns long.
  foreach port {clk_core clk_hdmi clk_sdi clk_pass} {
    [[[ord::get_db_block] findBTerm $port] getNet] setNonDefaultRule NULL
  }

  # Global route
  # M2 and M3 carry the pin access of the dense bands, so they keep more
  # of their tracks in reserve than the upper layers.
  set_global_routing_layer_adjustment M2 0.45
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4-M7 0.2
  global_route -congestion_report_file $result_dir/7_grt_congestion.rpt -verbose
  save_image -width 1600 -display_option {{Heat Maps/Routing Congestion} true} $result_dir/7_grt_congestion.png
  estimate_parasitics -global_routing
  timing_summary $result_dir/7_grt_timing_before_repair.txt

  # Repair on the global routes
  global_route -start_incremental
  # The global-route estimate read 16 to 19% below the extracted slew on
  # the long nets of run f5 (a scan hop of 94 um: 297 against 355 ps; a test
  # enable across the macro row: 280 against 346 ps), so the repair keeps
  # 20% of the limit in reserve.
  repair_design -slew_margin 20 -cap_margin 10
  repair_timing -setup -repair_tns 100 -max_passes 10
  unset_dont_use [get_lib_cells {*/HB1xp67* */HB2xp67* */HB3xp67* */HB4xp67*}]
  # With a margin of 10 ps, run f1 missed hold at FF by up to 15.7 ps on 34
  # endpoints after detailed routing, which the ECO stage repairs. A margin
  # of 20 ps put 5,894 endpoints into this repair in the first global route
  # of run f2, against 655 at 10 ps in run f1: thousands of hold buffers more
  # for misses of a few picoseconds.
  # Hold repair keeps 10 ps of setup slack. With both corners loaded, OpenSTA
  # gives clk_cfg at FF the slow corner's latency up to the divider, so paths
  # into clk_cfg show hold misses of up to 80 ps that a session at FF alone
  # does not (run f4's tree database: -57.8 ps against +34.4 ps on one path). Allowed to
  # break setup, the repair put a delay cell on the core reset's stem for
  # them and took 20 framer clock-gate enables to -30.3 ps.
  repair_timing -hold -hold_margin 10 -setup_margin 10 -max_buffer_percent 15
  set_flow_dont_use
  detailed_placement
  global_route -end_incremental -congestion_report_file $result_dir/7_grt_congestion_repair.rpt
  check_placement -verbose
  global_connect
  estimate_parasitics -global_routing
  timing_summary $result_dir/7_grt_timing.txt
  write_guides $result_dir/7_grt.guide
  write_db $result_dir/7_grt.odb
} else {
  # Detailed routing runs alone at this point of the flow.
  set_thread_count 14
  read_db $result_dir/7_grt.odb
  routing_setup
  read_guides $result_dir/7_grt.guide

  detailed_route -output_drc $result_dir/8_route_drc.rpt \
    -droute_end_iter 64 -verbose 1
  write_db $result_dir/8_route.odb

  # Parasitics by the platform's extraction rules; the kit has one set, which
  # serves both corners.
  extract_both $result_dir/8_route.spef
  timing_summary $result_dir/8_route_timing.txt
}
