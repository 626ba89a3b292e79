# Hand-off views of the final database, one step (HANDOFF_STEP) per session
set flow_dir [file dirname [info script]]
source [file join $flow_dir platform.tcl]
source [file join $flow_dir corners.tcl]
source [file join $flow_dir handoff_timing.tcl]
set result_dir $::env(RESULT_DIR)
set handoff $::env(HANDOFF_DIR)
set step $::env(HANDOFF_STEP)
set_thread_count 4
file mkdir $handoff $handoff/checks

read_db $result_dir/final.odb

# Abstract and netlist
if {$step eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $handoff/checks/loess_h2s_raw.lef

  # The writer covers every occupied layer with an obstruction, M9 and the
  # implant layers too, so the parent could not reach the M9 supply pins.
  # One obstruction over the whole block on M1 to M8 replaces them: signals
  # use M1 to M7, and the M8 mesh is no pin.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set outline [format "%.3f %.3f %.3f %.3f" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  set source [open $handoff/checks/loess_h2s_raw.lef]
  set out [open $handoff/loess_h2s.lef w]
  set in_obstruction 0
  while {[gets $source line] >= 0} {
    if {[string trim $line] eq "OBS"} {
      set in_obstruction 1
      continue
    }
    if {$in_obstruction && [regexp {^\s+(LAYER|RECT|POLYGON)} $line]} continue
    if {$in_obstruction && [string trim $line] eq "END"} continue
    if {[string trim $line] eq "END loess_h2s"} {
      puts $out "  OBS"
      foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
        puts $out "    LAYER $layer ;"
        puts $out "     RECT  $outline ;"
      }
      puts $out "  END"
    }
    set in_obstruction 0
    puts $out $line
  }
  close $source
  close $out

  # Taps, fill and decap have no function and leave the netlist. They go
  # from this session only.
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  write_verilog $handoff/loess_h2s.v
  exit
}

set mode $::env(HANDOFF_MODE)

# Timing model and parasitics of one mode at one corner
# Only this corner is loaded, so that no other corner's clock-to-output
# leaks into the model.
if {$step eq "model"} {
  set corner $::env(HANDOFF_CORNER)
  read_corner_views [list $corner]
  set ::clock_tree_built 1
  set spef $handoff/loess_h2s_$corner.spef
  if {$mode eq "func"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
  }
  read_spef $spef

  # The writer's own arcs start at the ports. With the SDC's driving cell every
  # arc would carry that cell's delay, and the parent would count it again in
  # front of its own driver. set_drive 0 does not remove a driving cell once
  # set, so the command is held back while the constraints are read and
  # applied after the writer has run.
  rename set_driving_cell sdc_set_driving_cell
  set port_drives {}
  proc set_driving_cell {args} {
    lappend ::port_drives $args
  }
  rename set_timing_derate sdc_set_timing_derate
  set port_derates {}
  proc set_timing_derate {args} {
    if {[llength [lsearch -all -not -glob $args -*]] == 1} {
      lappend ::port_derates $args
    }
    uplevel 1 [linsert $args 0 sdc_set_timing_derate]
  }
  read_mode_constraints $mode
  set_drive 0 [all_inputs]
  set name loess_h2s_${mode}_$corner
  write_timing_model -scene $corner -library_name $name -cell_name loess_h2s $handoff/checks/${name}_nominal.lib

  # Port environment for handoff_liberty.py, which times the parent's driving
  # cell into the model's pin capacitance
  set environment [open $handoff/checks/${name}_environment.sdc w]
  foreach drive $port_drives {
    sdc_set_driving_cell {*}$drive
    set cell [lindex [get_lib_cells */[lindex $drive [expr {[lsearch $drive -lib_cell] + 1}]]] 0]
    puts $environment "# library [get_property [$cell liberty_library] filename]"
    puts $environment "set_driving_cell [lrange $drive 0 end-1] \[get_ports {[lmap port [lindex $drive end] {get_full_name $port}]}\]"
  }
  foreach derate $port_derates {
    puts $environment "set_timing_derate $derate"
  }
  close $environment

  # write_timing_model leaves out the derates, gives outputs their late
  # clock-to-output for hold too, and relates ports only to clocks defined
  # on ports, which leaves the AXI ports and the clk_cfg chains untimed. The
  # arcs below are read from the timer with the whole environment of the
  # constraints, driving cells and derates included, and handoff_liberty.py
  # puts them into a late and an early library.
  set arcs [open $handoff/checks/${name}_arcs.txt w]

  # Clock at cfg_clk: clk_cfg from the divider in func, the test clock
  # through the clock mux in shift. The generated clock on the port stops
  # the others there, so its driver is read.
  set driver [get_pins -of_objects [get_nets cfg_clk] -filter "direction == output"]
  sta::worst_slack_cmd max
  set vertex [lindex [$driver vertices] 0]
  foreach rf {rise fall} {
    foreach side {max min} {
      set latency ""
      set paths [$vertex path_iterator $rf $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock source_edge]} continue
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time [expr {$source_edge eq "^" ? "rise" : "fall"}]]) / 1e-12}]
        if {$latency eq "" || ($side eq "max" && $time > $latency) || ($side eq "min" && $time < $latency)} {
          set latency $time
        }
      }
      $paths finish
      if {$latency eq ""} {
        utl::error FLW 84 "no clock reaches [get_full_name $driver], the driver of cfg_clk"
      }
      puts $arcs [list clock cfg_clk $rf $side $clock $latency]
      set cfg_latency($rf,$side) $latency
    }
  }

  # Each port's clock is the one in its arrival. Without uncertainty, the
  # setup of an input is the capture edge less its arrival and slack, and its
  # hold is its arrival less its slack, both against the clock at the pin and
  # with the driving cells of the constraints on data and clock ports alike.
  # handoff_liberty.py takes out what the parent's own driving cell adds. A
  # port on clk_cfg is related to cfg_clk, where the parent defines clk_cfg,
  # so its arcs count from the late arrival there. The model gives cfg_clk
  # that one arrival in both libraries: with two, the parent would remove
  # their difference as common-path pessimism from every AXI path. The
  # timer's own removal of that pessimism is switched off, because a port
  # delay counts from a register inside the block, which shares clock path
  # with the register at the other end, and a parent's register does not.
  set_clock_uncertainty 0 [all_clocks]
  set ::sta_crpr_enabled 0
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set port_name [get_full_name $port]
    if {$port_name eq "cfg_clk"} continue
    # Unconnected ports and those held by case analysis have no checks.
    set net [[$block findBTerm $port_name] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
    set pin [sta::get_port_pin $port]
    if {[sta::pin_case_logic_value $pin] in {0 1}} continue
    set clock ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {$clock eq "" && [$paths has_next]} {
      regexp {^\S+ \S+ \S+ (\S+) \^ clk_src} [[$paths next] tag] -> clock
    }
    $paths finish
    if {$clock eq ""} continue
    set period [get_property [get_clocks $clock] period]
    foreach rf {rise fall} {
      foreach side {max min} {
        set arrival [get_property $pin arrival_${side}_$rf]
        set slack [get_property $pin slack_${side}_$rf]
        if {![string is double -strict $arrival] || ![string is double -strict $slack] || abs($slack) > 1e20} continue
        set shift [expr {$clock eq "clk_cfg" ? $cfg_latency(rise,max) : 0.0}]
        if {[get_property $port direction] eq "input"} {
          if {$side eq "max"} {
            puts $arcs [list input $port_name $rf setup $clock [expr {$period - $arrival - $slack + $shift}]]
          } else {
            puts $arcs [list input $port_name $rf hold $clock [expr {$arrival - $slack - $shift}]]
          }
        } else {
          puts $arcs [list output $port_name $rf $side $clock [expr {$arrival - $shift}]]
        }
      }
    }
  }
  close $arcs
  exit
}

# Stand-alone constraints of one mode, with each exception's reason
# The mean-arrival references are chosen with the three corners loaded.
if {$step eq "constraints"} {
  read_corner_views {slow typical fast}
  set ::clock_tree_built 1
  foreach corner {slow typical fast} {
    read_spef -corner $corner $handoff/loess_h2s_$corner.spef
  }
  record_exceptions
  read_mode_constraints $mode
  write_slack_table $handoff/checks/loess_h2s_${mode}_slack_original.txt
  write_sdc -no_timestamp -digits 4 $handoff/checks/loess_h2s_${mode}_raw.sdc
  write_handoff_sdc $handoff/checks/loess_h2s_${mode}_raw.sdc $handoff/loess_h2s_$mode.sdc $mode
  exit
}

# Timing with the hand-off SDC at one corner: slack of every clock pair,
# port slack by interface, and the clock arrival at each reference register
# of the port delays and behind each clock port. With several corners loaded,
# OpenSTA takes the early arrival of clk_cfg's source path at the slow corner
# from the fast one, so each corner has a session of its own.
if {$step eq "timing"} {
  set corner $::env(HANDOFF_CORNER)
  read_corner_views [list $corner]
  set ::clock_tree_built 1
  read_spef $handoff/loess_h2s_$corner.spef
  read_constraints $handoff/loess_h2s_$mode.sdc
  set name loess_h2s_${mode}_$corner
  write_slack_table $handoff/checks/${name}_timing.txt [list $corner]
  write_port_table $handoff/checks/${name}_ports.txt [list $corner]

  set sdc [open $handoff/loess_h2s_$mode.sdc]
  set references [lsort -unique [regexp -all -inline {reference_pin \[get_pins \{[^\}]+\}\]} [read $sdc]]]
  close $sdc
  set table [open $handoff/checks/${name}_references.txt w]
  sta::worst_slack_cmd max
  foreach reference [concat $references {clk_core clk_hdmi clk_sdi clk_pass}] {
    if {[regexp {\{([^\}]+)\}} $reference -> pin_name]} {
      set vertex [lindex [[get_pins $pin_name] vertices] 0]
    } else {
      # A clock port: its driving cell's delay, read at the first load
      set pin_name $reference
      set load [lindex [get_pins -of_objects [get_nets $pin_name] -filter "direction == input"] 0]
      set vertex [lindex [$load vertices] 0]
    }
    set times {}
    foreach side {max min} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) / 1e-12}]
        if {![dict exists $times $side] || ($side eq "max" && $time > [dict get $times $side])
            || ($side eq "min" && $time < [dict get $times $side])} {
          dict set times $side $time
        }
      }
      $paths finish
    }
    dict for {side time} $times {
      puts $table [list $pin_name $side [format %.3f $time]]
    }
  }
  close $table
  exit
}

utl::error FLW 80 "unknown HANDOFF_STEP $step"
