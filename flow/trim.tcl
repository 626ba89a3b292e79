# Threshold voltage trim of the routed database, timed as sign-off times it
#
# The ECO stage times both corners in one session with the flow constraints.
# Its scan inputs count from the register whose clock arrival is nearest the
# mean at both corners at once, while sign-off loads one corner per session
# and picks that register at the one corner. In run f19 the ECO stage ended
# with +7.7 ps of setup at SS by its own measure, and sign-off found
# scan_in[0] to u_input_fifo.buffer_1[104]'s scan input 5.4 ps short,
# through three HB4xp67 cells that hold repair had put there for the shift
# mode.
#
# TRIM_STEP=setup reads the ECO's database and parasitics at SS alone, with
# the func constraints as sign-off reads them. For each endpoint under the
# setup aim, the cells of its worst path that have a low-threshold twin of
# the same footprint (R to L) are tried one at a time, and the one that
# gains the endpoint most is kept, until the endpoint meets the aim or no
# cell is left. Clock tree cells, registers and macros are left alone. Only
# the implant changes: size, pins and wires stay, so no net is routed again.
# Writes 9_trim.odb and 9_trim.txt (each change, with the endpoint's slack
# before and after, and the worst setup slack before and after).
#
# TRIM_STEP=hold TRIM_MODE=func|shift TRIM_CORNER=slow|fast reads 9_trim.odb
# at the one corner with that mode's constraints. For each changed cell, the
# worst hold slack through it is read, then the cell goes back to its old
# master and the slack is read again. The step fails when a changed cell's
# hold slack is under the floor and under what it was before the change.
# Writes 9_trim_hold_MODE_CORNER.txt.
set flow_dir [file dirname [info script]]
source [file join $flow_dir platform.tcl]
source [file join $flow_dir corners.tcl]
set result_dir $::env(RESULT_DIR)
set step $::env(TRIM_STEP)
set setup_aim [expr {[info exists ::env(TRIM_SETUP_AIM)] ? $::env(TRIM_SETUP_AIM) : 10.0}]
set hold_floor [expr {[info exists ::env(TRIM_HOLD_FLOOR)] ? $::env(TRIM_HOLD_FLOOR) : 10.0}]
# Each endpoint takes at most this many changes
set most_per_endpoint 6

# Worst slack of the first path that a search finds, read before the next
# search frees it; no path reads as 1e9.
proc first_slack {args} {
  set path [lindex [find_timing_paths {*}$args] 0]
  if {$path eq ""} {
    return 1e9
  }
  return [get_property $path slack]
}

proc load {odb mode corner} {
  global result_dir
  read_db $odb
  read_corner_views [list $corner]
  # The parasitics come first: the constraints pick each port's reference
  # register by its clock arrival when they are read, and sign-off reads
  # them on the extracted wires.
  read_spef $result_dir/9_eco.spef
  set ::clock_tree_built 1
  read_constraints constraints/$mode.sdc
}

# The low-threshold twin of an instance's master, or "" when the instance
# must stay: a register, macro, clock tree cell or a cell with no twin.
proc twin {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || ![string match *_ASAP7_75t_R $name]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getName] eq "CLK"} {
      return ""
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return ""
    }
  }
  set other [string range $name 0 end-1]L
  if {[[ord::get_db] findMaster $other] eq "NULL"} {
    return ""
  }
  return $other
}

# The instances on an endpoint's worst path at the loaded corner
proc path_cells {endpoint} {
  set path [lindex [find_timing_paths -to $endpoint -path_delay max] 0]
  set cells {}
  foreach point [get_property $path points] {
    set db_pin [sta::sta_to_db_pin [get_property $point pin]]
    if {$db_pin eq "NULL" || $db_pin eq "" || ![$db_pin isInputSignal]} continue
    set inst [$db_pin getInst]
    if {[twin $inst] ne "" && $inst ni $cells} {
      lappend cells $inst
    }
  }
  return $cells
}

# Worst hold slack through an instance's output pins
proc hold_through {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set worst [expr {min($worst, [first_slack -through $pin -path_delay min])}]
  }
  return $worst
}

if {$step eq "setup"} {
  load $result_dir/9_eco.odb func slow
  set block [ord::get_db_block]
  set worst_before [first_slack -path_delay max -sort_by_slack]
  set report [open $result_dir/9_trim.txt w]
  puts $report [format "Setup at SS (func, one corner, sign-off constraints): aim %.1f ps; worst %.1f ps before" $setup_aim $worst_before]
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -slack_max $setup_aim -group_path_count 1000 -endpoint_path_count 1] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  set changed {}
  foreach name $endpoints {
    set endpoint [get_pins $name]
    set start [first_slack -to $endpoint -path_delay max]
    set slack $start
    set count 0
    while {$slack < $setup_aim && $count < $most_per_endpoint} {
      set best ""
      set best_slack $slack
      foreach inst [path_cells $endpoint] {
        set cell [$inst getName]
        set original [[$inst getMaster] getName]
        replace_cell $cell [twin $inst]
        set trial [first_slack -to $endpoint -path_delay max]
        replace_cell $cell $original
        if {$trial > $best_slack} {
          set best [list $cell $original]
          set best_slack $trial
        }
      }
      if {$best eq ""} break
      lassign $best cell original
      set master [twin [$block findInst $cell]]
      replace_cell $cell $master
      set slack [first_slack -to $endpoint -path_delay max]
      dict set changed $cell [list $original $master]
      incr count
      puts $report [format "%-16s %s -> %s on the path to %s: %.1f -> %.1f ps" $cell $original $master $name $start $slack]
    }
    if {$slack < $setup_aim} {
      puts $report [format "%s stays under the aim: %.1f ps, no faster twin left on its path" $name $slack]
    }
  }
  set worst_after [first_slack -path_delay max -sort_by_slack]
  puts $report [format "endpoints under the aim: %d; cells changed: %d; worst setup at SS %.1f ps before, %.1f ps after" \
    [llength $endpoints] [dict size $changed] $worst_before $worst_after]
  close $report
  puts [read [open $result_dir/9_trim.txt]]
  set file [open $result_dir/9_trim_changed.txt w]
  dict for {cell masters} $changed {
    puts $file "$cell [join $masters { }]"
  }
  close $file
  write_db $result_dir/9_trim.odb
} elseif {$step eq "hold"} {
  set mode $::env(TRIM_MODE)
  set corner $::env(TRIM_CORNER)
  load $result_dir/9_trim.odb $mode $corner
  set block [ord::get_db_block]
  set out $result_dir/9_trim_hold_${mode}_${corner}.txt
  set report [open $out w]
  puts $report [format "Hold through each changed cell, %s mode at the %s corner, floor %.1f ps" $mode $corner $hold_floor]
  set file [open $result_dir/9_trim_changed.txt]
  set lines {}
  foreach line [split [read $file] \n] {
    if {[string trim $line] ne ""} {
      lappend lines $line
    }
  }
  close $file
  set misses 0
  foreach line $lines {
    if {[llength $line] != 3} {
      utl::error FLW 60 "trim: unreadable line in 9_trim_changed.txt: $line"
    }
    lassign $line cell original master
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
      utl::error FLW 61 "trim: $cell is not in 9_trim.odb"
    }
    if {[[$inst getMaster] getName] ne $master} {
      utl::error FLW 62 "trim: $cell is [[$inst getMaster] getName] in 9_trim.odb, not $master"
    }
    set after [hold_through $inst]
    replace_cell $cell $original
    set before [hold_through $inst]
    replace_cell $cell $master
    set verdict pass
    if {$after < $hold_floor && $after < $before} {
      set verdict MISS
      incr misses
    }
    puts $report [format "%-16s %s: hold %.1f ps with %s, %.1f ps with %s" $cell $verdict $after $master $before $original]
  }
  puts $report "changed cells: [llength $lines]; misses: $misses"
  close $report
  puts [read [open $out]]
  if {$misses} {
    utl::error FLW 63 "trim: $misses changed cells take hold under the floor in $mode mode at the $corner corner"
  }
} else {
  utl::error FLW 64 "trim: TRIM_STEP is setup or hold, not $step"
}
