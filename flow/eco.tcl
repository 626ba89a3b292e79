# Post-route ECO: timing on the extracted parasitics at both corners, and a
# repair round where either corner fails, placed incrementally and routed
# around the wires of the nets that it left as they were. Six steps
# (ECO_STEP): "delays" (eco_delays.tcl) gives delay cells on paths near
# setup failure a faster size where their hold slack allows, "leaves"
# (eco_leaves.tcl) resizes the drivers of register
# leaves outside the spread window at SS, "macro"
# (eco_macro.tcl) resizes macro clock branch buffers whose lead at SS is off
# its aim, "repair" legalises
# those and places the repair under the func constraints, and leaves the
# database for the router, "shift" (eco_shift.tcl) adds hold repair at the
# fast corner under the shift constraints, and "route" (eco_route.tcl)
# routes the result.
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

# Nets whose slew on the extracted wires exceeds the limit less the margin get
# buffers. Loads are split by placement into groups of at most 16 within
# 20 um. A group within 30 um of the driver gets a buffer at its centre; a
# group further away gets one halfway along, so that neither the driver nor
# the buffer drives the whole wire. A net with one group near its driver is
# buffered at the driver, which then sees one buffer input.
proc split_loads {items} {
  set xs [lsort -real [lmap item $items {lindex $item 1}]]
  set ys [lsort -real [lmap item $items {lindex $item 2}]]
  if {[llength $items] == 1 || ([llength $items] <= 16 && [lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] <= 20.0)} {
    return [list $items]
  }
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set items [lsort -real -index $index $items]
  set half [expr {[llength $items] / 2}]
  concat [split_loads [lrange $items 0 [expr {$half - 1}]]] [split_loads [lrange $items $half end]]
}
proc fix_slew {limit} {
  global result_dir
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set_max_transition $limit [current_design]
  report_check_types -max_slew -violators > $result_dir/9_eco_slew.txt
  set nets {}
  set ports {}
  set block [ord::get_db_block]
  set file [open $result_dir/9_eco_slew.txt]
  foreach line [split [read $file] \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    # A port is not a pin of any net in the timer's Tcl interface, and in run
    # f11 an output port (scan_out[9], 331.8 ps) stopped the stage here.
    # It is buffered from the database below.
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
      lappend ports $bterm
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      utl::error FLW 40 "ECO: the slew report names $name, which the timer does not find"
    }
    set net [get_nets -of_objects $pin]
    set db_net [sta::sta_to_db_net $net]
    if {![$db_net isSpecial] && [$db_net getSigType] eq "SIGNAL"} {
      dict set nets [get_full_name $net] $net
    }
  }
  close $file
  set count 0
  foreach net [dict values $nets] {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} continue
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found dx dy
    set dx [expr {$dx / $dbu}]
    set dy [expr {$dy / $dbu}]
    set items {}
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
      lappend items [list $load [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
    set groups [split_loads $items]
    foreach group $groups {
      set cx [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
      set cy [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
      set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
      if {$distance > 30.0} {
        set location [list [expr {($cx + $dx) / 2}] [expr {($cy + $dy) / 2}]]
      } elseif {[llength $groups] == 1} {
        set location [list $dx $dy]
      } else {
        set location [list $cx $cy]
      }
      insert_buffer -net $net -load_pins [lmap item $group {lindex $item 0}] \
        -buffer_cell BUFx4_ASAP7_75t_R -location $location -buffer_name eco_slew_[incr count]
    }
  }
  # An output port over the limit gets a buffer of its own, by the same rule
  # of distance from the net's driver, and the buffer drives the port alone.
  # The port keeps its net, which carries the port's name, and the driver and
  # any other loads move to a new net into the buffer. In run f13 the port
  # had moved to a new net instead: the netlist then held a wire named like
  # the port between the driver and the buffer, the port and that wire are
  # one net in Verilog, and sign-off found a loop through the buffer and two
  # drivers on scan_out[9] (structure and equiv).
  foreach bterm $ports {
    set net [$bterm getNet]
    set driver [net_driver $net]
    if {[$bterm getIoType] ne "OUTPUT" || $driver eq ""} {
      utl::error FLW 48 "ECO: the slew report names port [$bterm getName], which is not an output driven from inside"
    }
    lassign [[$driver getInst] getLocation] dx dy
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set px [expr {min(max([$box xMin], [$core xMin]), [$core xMax])}]
    set py [expr {min(max([$box yMin], [$core yMin]), [$core yMax])}]
    if {(abs($px - $dx) + abs($py - $dy)) / $dbu > 30.0} {
      set location [list [expr {int(($px + $dx) / 2)}] [expr {int(($py + $dy) / 2)}]]
    } else {
      set location [list $px $py]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] eco_slew_[incr count]]
    set input [odb::dbNet_create $block "eco_slew_${count}_in"]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $input
    }
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
  }
  puts "ECO: [dict size $nets] nets and [llength $ports] ports over $limit ps of slew, $count buffers"
}


# The lines of a file that an earlier step wrote; a missing file stops the
# step.
proc read_lines {path} {
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  return $lines
}

# Appends to 9_eco_touched.txt the nets on the given cells and the named
# nets: the route step keeps the routed wires of the nets that are not in
# that file.
proc write_touched {insts {nets {}}} {
  global result_dir
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
  }
  set file [open $result_dir/9_eco_touched.txt a]
  foreach name [lsort -unique $nets] {
    puts $file $name
  }
  close $file
}

# Each instance's master, by name, before a repair
proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Legalises the cells that a repair added or resized, and returns them.
# Cells already placed are locked, so that only new and resized cells move.
# New and resized cells keep one site from their neighbours. In run f1's
# ECO, and again in run e1, an untouched scan-enable pin among new hold
# buffers lost its access point in the router's second optimisation pass
# (DRT-1231). Routing the nets of every abutting cell again as well (9,418
# nets in run e1, against 946) did not prevent it.
proc place_changes {before} {
  set block [ord::get_db_block]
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
  if {[llength $changed]} {
    set_placement_padding -instances [lmap inst $changed {sta::find_instance [$inst getName]}] -left 1 -right 1
  }
  # The tree stage leaves its cells FIRM, which the placer does not move: in
  # run f11 the leaf and macro steps' upsized clock cells stayed where they
  # were, over their neighbours, and the ECO's route ended its optimisation
  # with 3 shorts on M1 and 3 on M2. Resized tree cells are placed for this
  # legalisation and fixed again after it, and an overlap stops the stage.
  set firm {}
  foreach inst $changed {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
      lappend firm $inst
    }
  }
  detailed_placement
  foreach inst $firm {
    $inst setPlacementStatus FIRM
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  return $changed
}

set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "repair"}]
if {$step eq "route"} {
  source [file join $flow_dir eco_route.tcl]
  return
}
if {$step eq "shift"} {
  source [file join $flow_dir eco_shift.tcl]
  exit 0
}
if {$step eq "delays"} {
  source [file join $flow_dir eco_delays.tcl]
  exit 0
}
if {$step eq "leaves"} {
  source [file join $flow_dir eco_leaves.tcl]
  exit 0
}
if {$step eq "macro"} {
  source [file join $flow_dir eco_macro.tcl]
  exit 0
}

file delete -force $result_dir/9_eco_status.txt $result_dir/9_eco_placed.odb $result_dir/9_eco_touched.txt
# The macro step's database: the routed one, with register leaf drivers and
# macro branch buffers resized where the spread or a lead needed it.
# Connections are unchanged until the pads that the macro step chose are
# taken out below, so the routed SPEF serves.
read_db $result_dir/9_eco_macro.odb
set macro_changed [read_lines $result_dir/9_eco_macro_changed.txt]
set bypasses [read_lines $result_dir/9_eco_macro_bypass.txt]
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

if {$failing || [llength $macro_changed] || [llength $bypasses]} {
  # Repair round
  # place_changes legalises the new and resized cells only, the macro
  # step's resized buffers among them, and the route step routes every net
  # again.
  set block [ord::get_db_block]
  set before [cell_masters]
  foreach name $macro_changed {
    dict unset before $name
  }
  global_route -start_incremental

  # The pads that the macro step took out of late branches leave the
  # netlist here, inside the incremental global route, which routes the
  # joined nets again.
  set joined {}
  foreach name $bypasses {
    set pad [$block findInst $name]
    if {$pad eq "NULL"} {
      utl::error FLW 49 "ECO: the macro step's pad $name is not in the database"
    }
    lappend joined [[[$pad findITerm A] getNet] getName]
    remove_buffer $pad
  }
  puts "ECO: [llength $bypasses] pads taken out of macro clock branches"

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

  # Slew on the extracted wires
  # repair_design reads no parasitics from a SPEF (EST-0027: it falls back to
  # wire-load models), and found 7 of the 114 pins that sign-off put over
  # 320 ps in run f5. The nets are buffered here from the extracted slews.
  fix_slew 288.0
  set_max_transition 320 [current_design]

  # Hold on the extracted wires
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
  unset_dont_use [get_lib_cells {*/HB1xp67* */HB2xp67* */HB3xp67* */HB4xp67*}]
  repair_timing -hold -hold_margin 12 -setup_margin 10 -max_buffer_percent 5
  set_flow_dont_use

  set changed [place_changes $before]
  puts "ECO: [llength $changed] new or resized cells"
  write_touched $changed $joined
  global_route -end_incremental
  global_connect

  # The route step reads this database.
  write_db $result_dir/9_eco_placed.odb
  write_status "placed: [llength $changed] new or resized cells, [llength $macro_changed] of them cells that the delay cell, leaf and macro steps resized, and [llength $bypasses] pads taken out"
} else {
  write_db $result_dir/9_eco.odb
  file copy -force $result_dir/8_route.spef $result_dir/9_eco.spef
  write_status "not needed: no violation on the routed database"
  timing_summary $result_dir/9_eco_timing.txt
}
