# Delay cell step of the post-route ECO, sourced by eco.tcl with
# ECO_STEP=delays, ahead of the register leaf step
#
# Hold repair at the tree and global-route stages puts delay cells (HB1xp67
# to HB4xp67) on paths that were short on the estimates of the time, and
# routing changes both the clocks and the wires after that. In run f18 the
# worst setup path at SS (+4.6 ps, link 0's line buffer frame word to link
# 3's framer read word) ran through an HB4xp67 of 116 ps whose hold paths
# had 48.6 ps of slack at FF and 156.8 ps at SS. Its endpoint lay under the
# latest clk_core leaf (a clock gate at the end of a 91 um branch wire), and
# the leaf step could not move that leaf earlier without taking the slack
# under its floor, which left the register spread at 45.4 ps against 40.
#
# This step reads the routed database at SS and FF with the func constraints
# and the routed parasitics. For each register-to-register path that ends on
# a data pin with under 30 ps of setup slack at SS, each delay cell on the
# path becomes the fastest of BUFx2, HB1xp67, HB2xp67 and HB3xp67 that keeps
# the worst hold slack through the cell at 20 ps or more at both corners
# (the repair step's hold margin is 12 ps) and gives the path more setup
# slack. Scan inputs and enables, and paths from or to ports, are left
# alone: their delay cells serve the shift mode's hold, which this session
# does not time. Only masters change, so every net keeps its extracted
# parasitics; the repair step legalises the resized cells.
#
# Writes 9_eco_delays.odb, 9_eco_delays.txt (each cell changed, with the
# slacks before and after) and 9_eco_delays_changed.txt (the resized
# instances).
set setup_limit 30.0
set hold_floor 20.0
set faster {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}

read_db $result_dir/8_route.odb
foreach master $faster {
  if {[[ord::get_db] findMaster $master] eq "NULL"} {
    utl::error FLW 53 "ECO delays: $master is not in the libraries"
  }
}
read_corner_views
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_flow_dont_use
foreach scene {slow fast} {
  read_spef -corner $scene $result_dir/8_route.spef
}
unset_dont_use [get_lib_cells {*/HB1xp67* */HB2xp67* */HB3xp67* */HB4xp67*}]

# Worst slack of the first path that a search finds, read before the next
# search frees it; no path reads as 1e9.
proc first_slack {args} {
  set path [lindex [find_timing_paths {*}$args] 0]
  if {$path eq ""} {
    return 1e9
  }
  return [get_property $path slack]
}

proc hold_through {name} {
  set pin [get_pins $name/A]
  expr {min([first_slack -through $pin -scenes slow -path_delay min], [first_slack -through $pin -scenes fast -path_delay min])}
}

# A register's pin, not a port: the pin's instance has a clock pin
proc register_pin {pin} {
  set db_pin [sta::sta_to_db_pin $pin]
  if {$db_pin eq "NULL" || $db_pin eq ""} {
    return 0
  }
  expr {[[$db_pin getInst] findITerm CLK] ne "NULL"}
}

set block [ord::get_db_block]
set report [open $result_dir/9_eco_delays.txt w]
puts $report [format "Delay cells on register paths under %.1f ps of setup slack at SS, hold floor %.1f ps at SS and FF" $setup_limit $hold_floor]
set changed {}
set paths 0
# The endpoints first, by name, and then each one's path read again: each
# search frees the paths of the one before.
set endpoints {}
foreach path [find_timing_paths -scenes slow -path_delay max -slack_max $setup_limit -group_path_count 1000 -endpoint_path_count 1] {
  set endpoint [get_property $path endpoint]
  set start [get_property $path startpoint]
  if {![register_pin $endpoint] || ![register_pin $start]} continue
  if {[get_property $endpoint lib_pin_name] ni {D}} continue
  lappend endpoints [get_full_name $endpoint]
}
foreach name [lsort $endpoints] {
  set endpoint [get_pins $name]
  set path [lindex [find_timing_paths -to $endpoint -scenes slow -path_delay max] 0]
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || $db_pin eq "" || ![$db_pin isInputSignal]} continue
    set inst [$db_pin getInst]
    if {[string match HB* [[$inst getMaster] getName]]} {
      lappend cells $inst
    }
  }
  incr paths
  foreach inst $cells {
    set cell [$inst getName]
    set original [[$inst getMaster] getName]
    set setup_before [first_slack -to $endpoint -scenes slow -path_delay max]
    set hold_before [hold_through $cell]
    set kept ""
    foreach master $faster {
      if {$master eq $original} break
      replace_cell $cell $master
      set setup [first_slack -to $endpoint -scenes slow -path_delay max]
      set hold [hold_through $cell]
      if {$hold >= $hold_floor && $setup > $setup_before} {
        set kept [list $master $setup $hold]
        break
      }
      replace_cell $cell $original
    }
    if {$kept eq ""} continue
    lassign $kept master setup hold
    dict set changed $cell 1
    puts $report [format "%-14s %s -> %s on the path to %s: setup %.1f -> %.1f ps, hold through it %.1f -> %.1f ps" \
      $cell $original $master $name $setup_before $setup $hold_before $hold]
  }
}
puts $report "paths: $paths; resized: [dict size $changed] delay cells"
close $report
puts [read [open $result_dir/9_eco_delays.txt]]

set file [open $result_dir/9_eco_delays_changed.txt w]
foreach name [dict keys $changed] {
  puts $file $name
}
close $file
write_db $result_dir/9_eco_delays.odb
