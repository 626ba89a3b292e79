# Constraints and slack tables shared by the hand-off steps

# The shift SDC holds scan_en at 1, and OpenSTA passes no clock edge through a
# clock gate whose test enable is constant, which leaves every gated register
# without a clock. The hand-off releases it, as the tree checks do, so that a
# parent timing its shift sees every chain, and scan_en itself is timed
# against the test clock.
proc read_mode_constraints {mode} {
  read_constraints constraints/$mode.sdc
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }
}

# Worst setup and hold slack of every clock pair at every loaded corner, with
# the worst path of each check overall as the row "any"
proc write_slack_table {path {corners {slow typical fast}}} {
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  set table [open $path w]
  puts $table [format "%-8s %-6s %-9s %-9s %10s  %s" corner check launch capture slack "startpoint -> endpoint"]
  foreach corner $corners {
    foreach check {setup hold} {
      set delay [expr {$check eq "setup" ? "max" : "min"}]
      set pairs [list [list any any]]
      foreach launch $clocks {
        foreach capture $clocks {
          lappend pairs [list $launch $capture]
        }
      }
      foreach pair $pairs {
        lassign $pair launch capture
        set options [list -path_delay $delay -scenes $corner -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        if {$launch ne "any"} {
          lappend options -from [get_clocks $launch] -to [get_clocks $capture]
        }
        set path [lindex [find_timing_paths {*}$options] 0]
        if {$path eq ""} continue
        set slack [get_property $path slack]
        if {![string is double -strict $slack] || abs($slack) > 1e20} continue
        puts $table [format "%-8s %-6s %-9s %-9s %10.2f  %s -> %s" $corner $check $launch $capture $slack \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  close $table
}

# Worst port slack of each interface, with and without the removal of
# common-path pessimism. A port delay that counts from a register inside the
# block shares clock path with the register at the other end of the path,
# which a parent's register does not.
proc write_port_table {path {corners {slow typical fast}}} {
  set interfaces {
    hdmi_inputs {hdmi_*}
    sdi_outputs {sdi*}
    cfg_inputs {cfg_awvalid cfg_awaddr* cfg_awprot* cfg_wvalid cfg_wdata* cfg_wstrb* cfg_bready cfg_arvalid cfg_araddr* cfg_arprot* cfg_rready}
    cfg_outputs {cfg_awready cfg_wready cfg_bvalid cfg_bresp* cfg_arready cfg_rvalid cfg_rdata* cfg_rresp* cfg_irq}
    pass_inputs {pass_in*}
    pass_outputs {pass_out*}
    scan_inputs {scan_in* scan_en scan_mode}
    scan_outputs {scan_out*}
  }
  set crpr $::sta_crpr_enabled
  set rows {}
  foreach enabled {1 0} {
    set ::sta_crpr_enabled $enabled
    foreach corner $corners {
      foreach check {setup hold} {
        foreach {interface patterns} $interfaces {
          set direction [expr {[string match *inputs $interface] ? "-from" : "-to"}]
          set worst [lindex [find_timing_paths $direction [get_ports $patterns] -path_delay [expr {$check eq "setup" ? "max" : "min"}] \
            -scenes $corner -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
          set key [list $corner $check $interface]
          if {$worst eq "" || abs([get_property $worst slack]) > 1e20} {
            dict lappend rows $key untimed -
            continue
          }
          set port [get_property $worst [expr {$direction eq "-from" ? "startpoint" : "endpoint"}]]
          dict lappend rows $key [format %.2f [get_property $worst slack]] [get_full_name $port]
        }
      }
    }
  }
  set ::sta_crpr_enabled $crpr
  set table [open $path w]
  puts $table [format "%-8s %-6s %-13s %10s %10s  %s" corner check interface slack "no credit" "port (with credit, without)"]
  dict for {key values} $rows {
    lassign $values slack port bare_slack bare_port
    puts $table [format "%-8s %-6s %-13s %10s %10s  %s %s" {*}$key $slack $bare_slack $port $bare_port]
  }
  close $table
}

# Exceptions as read, each with the comment lines above it in its file
proc record_exceptions {} {
  set ::exception_reasons {}
  foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
    rename $command ::original_$command
    proc $command {args} [string map [list COMMAND $command] {
      set frame [info frame -1]
      foreach key [exception_keys COMMAND $args [list object_labels]] {
        dict set ::exception_reasons $key [comment_above [dict get $frame file] [dict get $frame line]]
      }
      uplevel 1 [linsert $args 0 ::original_COMMAND]
    }]
  }
}

proc object_labels {objects} {
  lmap object $objects {
    regexp {_p_(\w+)$} $object -> type
    expr {$type eq "Clock" ? "clock:[get_name $object]" : "[string tolower $type]:[get_full_name $object]"}
  }
}

# One key for each start and end object of an exception. write_sdc merges
# exceptions that share their other arguments into one statement, so the
# written statement is matched pair by pair.
proc exception_keys {command words labeller} {
  set flags {}
  set through {}
  set from {{}}
  set to {{}}
  set value ""
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word -> edge end]} {
      set objects [lsort [{*}$labeller [lindex $words [incr index]]]]
      if {$end eq "through"} {
        lappend through $word $objects
      } else {
        set $end [lmap object $objects {list $edge$object}]
      }
    } elseif {[string match -* $word]} {
      lappend flags $word
    } else {
      set value [format %.3f $word]
    }
  }
  set keys {}
  foreach start $from {
    foreach end $to {
      lappend keys [list $command [lsort $flags] $start $end $through $value]
    }
  }
  return $keys
}

# The comment lines of the paragraph that holds the given line, above it
proc comment_above {file line} {
  set source [open $file]
  set lines [split [read $source] "\n"]
  close $source
  set comment {}
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    set text [string trim [lindex $lines $index]]
    if {$text eq ""} break
    if {[string match #* $text]} {
      set comment [linsert $comment 0 $text]
    }
  }
  return $comment
}

# The SDC as write_sdc gives it, with a reason above every exception. An
# exception without one stops the step.
proc write_handoff_sdc {raw path mode} {
  set exceptions {set_false_path set_max_delay set_min_delay set_multicycle_path}
  set parser [interp create -safe]
  foreach {command type} {get_clocks clock get_ports port get_pins pin get_cells instance get_nets net} {
    $parser alias $command written_objects $type
  }
  foreach command $exceptions {
    $parser alias $command list $command
  }

  set out [open $path w]
  puts $out "# loess_h2s, mode $mode: constraints as read on the final database, written by the timer"
  puts $out "# Times in ps, capacitances in fF. Port delays count from a reference register"
  puts $out "# near the mean clock arrival of their domain."
  if {$mode eq "shift"} {
    puts $out "# scan_en is not held here: held at 1, it would stop the test clock at every"
    puts $out "# clock gate in OpenSTA, and its own paths to the scan flops would go untimed."
  }
  set missing 0
  set statement ""
  set lines {}
  set source [open $raw]
  while {[gets $source line] >= 0} {
    lappend lines $line
    if {[string index $line end] eq "\\"} {
      append statement [string range $line 0 end-1] " "
      continue
    }
    append statement $line
    if {[lindex [split [string trim $statement]] 0] in $exceptions} {
      set words [$parser eval $statement]
      set reasons {}
      foreach key [exception_keys [lindex $words 0] [lrange $words 1 end] concat] {
        if {![dict exists $::exception_reasons $key]} {
          puts "FAIL no reason found for: $statement"
          incr missing
          break
        }
        foreach line [dict get $::exception_reasons $key] {
          if {$line ni $reasons} {
            lappend reasons $line
          }
        }
      }
      puts $out ""
      puts $out [join $reasons "\n"]
    }
    puts $out [join $lines "\n"]
    set statement ""
    set lines {}
  }
  close $source
  close $out
  interp delete $parser
  if {$missing} {
    utl::error FLW 81 "$missing exceptions in $raw have no reason"
  }
}

proc written_objects {type args} {
  lmap name [lindex $args end] {string cat $type: $name}
}
