# Clock trees, macro clock branches, the clk_cfg divider tap, and post-tree
# repair. Three sessions, each with one corner loaded (CTS_STEP): the trees
# and repair at the slow corner, hold repair at the fast corner, and a last
# repair and the reports at the slow corner. With both corners in one
# session, the clk_cfg latency up to the divider is the slow corner's at the
# fast corner too, and hold repair then fixes misses that do not exist.
set flow_dir [file dirname [info script]]
source [file join $flow_dir platform.tcl]
source [file join $flow_dir corners.tcl]
source [file join $flow_dir clock_tree.tcl]
set result_dir $::env(RESULT_DIR)
set step $::env(CTS_STEP)
set_thread_count 8

set input [dict get {tree 5_place hold 6_1_tree shift 6_2_hold final 6_3_shift} $step]
read_db $result_dir/$input.odb
set corner [expr {$step in {hold shift} ? "fast" : "slow"}]
read_corner_views [list $corner]
if {$step ne "tree"} {
  set ::clock_tree_built 1
}
read_constraints [expr {$step eq "shift" ? "constraints/shift.sdc" : "constraints/flow.sdc"}]
set_flow_dont_use
source $platform/setRC.tcl
# Clock wires are estimated on M5, where the trees are routed.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc repair_hold {margin} {
  unset_dont_use [get_lib_cells {*/HB1xp67* */HB2xp67* */HB3xp67* */HB4xp67*}]
  repair_timing -hold -hold_margin $margin -max_buffer_percent 15 -allow_setup_violations
  set_flow_dont_use
}

proc slack_line {kind} {
  global corner
  set paths [find_timing_paths -path_delay $kind -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [get_property $path slack]}]
  }
  set worst [get_property [lindex [find_timing_paths -path_delay $kind -sort_by_slack] 0] slack]
  return [format "%-5s %-5s WNS %8.1f ps TNS %10.1f ps failing %6d" $corner [dict get {max setup min hold} $kind] $worst $total [llength $paths]]
}

# Hold at the fast corner
if {$step eq "hold"} {
  estimate_parasitics -placement
  set report [open $result_dir/6_2_hold_timing.txt w]
  puts $report "before: [slack_line min]"
  repair_hold 10
  detailed_placement
  estimate_parasitics -placement
  puts $report "after:  [slack_line max]"
  puts $report "after:  [slack_line min]"
  close $report
  puts [read [open $result_dir/6_2_hold_timing.txt]]
  write_db $result_dir/6_2_hold.odb
}

# Hold in scan shift at the fast corner
# One test clock drives all five trees, whose latencies differ by up to
# 230 ps at SS, so the flops of the early trees feed the synchronizers and
# the scan outputs of the late ones too soon. The sign-off constraints of the
# shift mode are read as they are.
if {$step eq "shift"} {
  estimate_parasitics -placement
  set report [open $result_dir/6_3_shift_timing.txt w]
  puts $report "shift before: [slack_line min]"
  repair_hold 15
  detailed_placement
  estimate_parasitics -placement
  puts $report "shift after:  [slack_line min]"
  close $report
  puts [read [open $result_dir/6_3_shift_timing.txt]]
  write_db $result_dir/6_3_shift.odb
}

# Last repair and reports at the slow corner
if {$step eq "final"} {
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100 -max_passes 10
  repair_hold 10
  detailed_placement
  check_placement -verbose
  global_connect
  check_supplies
  estimate_parasitics -placement
  set report [open $result_dir/6_cts_timing.txt w]
  puts $report [slack_line max]
  puts $report [slack_line min]
  puts $report [read [open $result_dir/6_2_hold_timing.txt]]
  puts $report [read [open $result_dir/6_3_shift_timing.txt]]
  set hold_count 0
  set hold_area 0.0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $area}]
    }
  }
  puts $report [format "hold buffers %d, %.1f um2 of %.1f um2 cell area (%.2f%%)" $hold_count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
  close $report
  puts [read [open $result_dir/6_cts_timing.txt]]
  report_design_area
  write_db $result_dir/6_cts.odb
}

# Trees, balancing, divider tap and macro branches at the slow corner
if {$step eq "tree"} {
  set domains {clk_core clk_cfg clk_hdmi clk_sdi clk_pass}

  # Macro clock pins and the divider off the trees
  # The tree builder would put the macros on a tree of their own with its own
  # latency. They are hung on the register trees after balancing instead. The
  # divider is clocked from the clk_core root buffer, not from a leaf.
  set macro_clocks {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[is_macro_clock $iterm] && [$iterm getNet] ne "NULL"} {
        set root [lindex [split [[$iterm getNet] getName] /] end]
        lappend macro_clocks [list $iterm $root]
        $iterm disconnect
      }
    }
  }
  set divider ""
  foreach inst [$block getInsts] {
    if {[string match *u_clock_reset.divider* [$inst getName]] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      set divider $inst
    }
  }
  if {$divider eq ""} {
    utl::error FLW 21 "no clk_cfg divider register"
  }
  set divider_clock [[$divider findITerm CLK] getNet]
  [$divider findITerm CLK] disconnect
  puts "Tree: [llength $macro_clocks] macro clock pins and [$divider getName] taken off the trees"

  # Framer clock gates, one for each placed cluster
  # Each framer gate clocks about 1,000 registers spread over both bands. With
  # one gate each, the tree below a gate came out about 55 ps deeper than the
  # ungated tree (run c3, run f2's tree at SS before balancing: gated
  # registers 283 to 405 ps, ungated 238 to 314 ps), and balancing delayed
  # every other register to match. The registers of each gate are split by placement, halving the
  # longer side each time, into clusters of at most 20 within 30 um. Each
  # cluster gets a copy of the gate at its median, and the tree builder then
  # takes the copies as sinks of the register tree.
  proc split_sinks {items count diameter} {
    set xs [lsort -integer [lmap item $items {lindex $item 1}]]
    set ys [lsort -integer [lmap item $items {lindex $item 2}]]
    set extent [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    if {[llength $items] == 1 || ([llength $items] <= $count && $extent <= $diameter)} {
      return [list $items]
    }
    set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set items [lsort -integer -index $index $items]
    set half [expr {[llength $items] / 2}]
    concat [split_sinks [lrange $items 0 [expr {$half - 1}]] $count $diameter] \
      [split_sinks [lrange $items $half end] $count $diameter]
  }
  set gate_count 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set output [[$gate findITerm GCLK] getNet]
    set items {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend items [list $iterm {*}[[$iterm getInst] getLocation]]
      }
    }
    foreach cluster [split_sinks $items 20 30.0] {
      set copy [odb::dbInst_create $block [$db findMaster ICGx5_ASAP7_75t_SL] "clkgate_[incr gate_count]"]
      foreach pin {ENA SE CLK} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "clkgate_${gate_count}_clk"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach item $cluster {
        [lindex $item 0] disconnect
        [lindex $item 0] connect $net
      }
      set xs [lsort -integer [lmap item $cluster {lindex $item 1}]]
      set ys [lsort -integer [lmap item $cluster {lindex $item 2}]]
      $copy setLocation [lindex $xs [expr {[llength $xs] / 2}]] [lindex $ys [expr {[llength $ys] / 2}]]
      $copy setPlacementStatus PLACED
    }
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $output
  }
  puts "Tree: framer clock gates split into $gate_count copies"
  detailed_placement

  # Register trees
  # SLVT buffers: with LVT the trees came out about 45 ps slower at SS. Leaf
  # clusters are kept to 30 um and long wires get a buffer every 40 um, which
  # keeps leaf wires short across the bands. The copies' own nets are left
  # out of the list, so that each copy drives its cluster without a buffer.
  set clock_buffers [lmap size {4 8 12f 16f} {set size BUFx${size}_ASAP7_75t_SL}]
  clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_max_diameter 30 -distance_between_buffers 40 \
    -dont_use_dummy_load -clk_nets [list clk_core clk_hdmi clk_sdi clk_pass [[cfg_clock_root_net] getName]]

  # Tree builder's own delay buffers out
  # They balance the register tree against the clock-gated trees at the tree
  # builder's estimate; the balancing below does it on the legal placement.
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} continue
    remove_buffer $inst
    incr removed
  }

  # Branch buffers over their loads
  # The tree builder keeps its buffers off the macro row, and those of the
  # south band's branches were left on the row's north edge: their leaf wires
  # crossed the row, with up to 390 ps of slew at the leaf buffers. Working
  # up from the leaves, each buffer that drives two or more tree buffers, and
  # each root buffer, moves to the median of its loads, and off the macro row
  # to the side that holds most of them, the south on a tie, where the clk_core
  # and clk_pass pins are.
  proc median {values} {
    set values [lsort -real $values]
    set middle [expr {[llength $values] / 2}]
    if {[llength $values] % 2} {
      return [lindex $values $middle]
    }
    expr {([lindex $values [expr {$middle - 1}]] + [lindex $values $middle]) / 2.0}
  }
  set row_box {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set box [$inst getBBox]
    if {$row_box eq ""} {
      set row_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $row_box x0 y0 x1 y1
    set row_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  lassign $row_box row_x0 row_y0 row_x1 row_y1
  set branch_buffers {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    if {$input ne "NULL" && [llength [$input getBTerms]]} {
      lappend branch_buffers $inst
      continue
    }
    set buffer_loads 0
    set leaf 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        incr buffer_loads
      } else {
        set leaf 1
      }
    }
    if {!$leaf && $buffer_loads > 1} {
      lappend branch_buffers $inst
    }
  }
  for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $branch_buffers {
      set xs {}
      set ys {}
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      set x [median $xs]
      set y [median $ys]
      if {$x > $row_x0 && $x < $row_x1 && $y > $row_y0 && $y < $row_y1} {
        set above 0
        foreach value $ys {
          if {2 * $value > $row_y0 + $row_y1} {
            incr above
          }
        }
        set y [expr {2 * $above > [llength $ys] ? $row_y1 + $dbu : $row_y0 - 2 * $dbu}]
      }
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
    }
  }
  puts "Tree: [llength $branch_buffers] branch buffers moved over their loads"

  # Leaf buffers on the side of their parent
  # The tree builder hangs some leaf buffers of one band on a branch of the
  # other, and each of them then drives its registers after a wire across the
  # macro row (run f3's tree stage: the latest register, 317.4 ps, behind
  # 32 ps of such wire). Such a leaf buffer moves to the nearest branch net on
  # its own side that drives leaf buffers of the same tree from the same
  # level (clkbuf_LEVEL_..._TREE).
  set middle [expr {($row_y0 + $row_y1) / 2}]
  set branch_nets {}
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set leaf 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && ![regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        set leaf 1
      }
    }
    set parent [[$inst findITerm A] getNet]
    set driver [net_driver $parent]
    if {!$leaf || $driver eq ""} continue
    if {![regexp {^clkbuf_(\d+)_\d+_(?:\d+|_f)_(.+)$} [[$driver getInst] getName] -> level tree]} continue
    lappend leaves [list $inst "$level $tree"]
    dict set branch_nets [$parent getName] [list $parent "$level $tree" {*}[[$driver getInst] getLocation]]
  }
  set moved 0
  foreach entry $leaves {
    lassign $entry inst key
    lassign [$inst getLocation] x y
    set parent [[$inst findITerm A] getNet]
    set parent_y [lindex [[[net_driver $parent] getInst] getLocation] 1]
    if {($y > $middle) == ($parent_y > $middle)} continue
    set best ""
    set nearest 1e12
    dict for {name branch} $branch_nets {
      lassign $branch net net_key net_x net_y
      if {$net_key ne $key || ($net_y > $middle) != ($y > $middle)} continue
      set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set best $net
      }
    }
    if {$best eq ""} continue
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $best
    incr moved
  }
  puts "Tree: $moved leaf buffers moved to a branch on their own side of the macro row"

  # Port buffers
  # Each clock port drives its root buffers over long wires, which took the
  # outside driver 60 to 100 ps at SS. A buffer at the pin takes that load.
  foreach port {clk_core clk_hdmi clk_sdi clk_pass} {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set box [$bterm getBBox]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_SL] ${port}_port_buffer]
    set output [odb::dbNet_create $block ${port}_buffered]
    $output setSigType CLOCK
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $output
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {max([$box xMin], [[$block getCoreArea] xMin])}] [expr {max([$box yMin], [[$block getCoreArea] yMin])}]
    $buffer setPlacementStatus PLACED
  }
  # Trunks from the ports
  # The clock ports sit on the die's edges, up to 200 um from the roots of
  # their trees, and that wire alone took about 200 ps at SS. It gets a
  # BUFx16f every 50 um on an L-shaped path to the centre of its loads.
  set trunk_count 0
  foreach port {clk_core clk_hdmi clk_sdi clk_pass} {
    set net [$block findNet ${port}_buffered]
    lassign [[$block findInst ${port}_port_buffer] getLocation] x0 y0
    set loads {}
    set x1 0
    set y1 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lappend loads $iterm
      lassign [[$iterm getInst] getLocation] x y
      incr x1 $x
      incr y1 $y
    }
    set x1 [expr {$x1 / [llength $loads]}]
    set y1 [expr {$y1 / [llength $loads]}]
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set stages [expr {int($length / (50.0 * $dbu))}]
    set input $net
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set along [expr {$length * $stage / ($stages + 1.0)}]
      set dx [expr {abs($x1 - $x0)}]
      if {$along <= $dx} {
        set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $along}]
        set y $y0
      } else {
        set x $x1
        set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $dx)}]
      }
      set name "${port}_trunk_$stage"
      set buffer [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_SL] $name]
      set output [odb::dbNet_create $block "${name}_clk"]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $output
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
      set input $output
      incr trunk_count
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
  }
  puts "Tree: $removed delay buffers of the tree builder removed, $trunk_count trunk buffers"

  # Wide branch nets of clk_core split
  # A wide clock net with many loads is routed far from its Steiner
  # estimate. In run f8 the non-leaf clk_core nets over 80 um made most of
  # the growth of the register spread from 34 ps at this stage to 62 ps after
  # routing, with errors of up to 11 ps per load on those of many loads. The
  # loads of each such net of three or more are split by placement into
  # groups within 40 um, and every group gets a buffer at its median, so the
  # whole subtree gains one stage. A group of one load gets its buffer
  # halfway along the wire instead, off the macro row on the load's side.
  # Nets of one or two loads are left as they are, because a buffer every
  # 40 um on those as well made the clk_core registers about 90 ps later.
  # The other trees meet their spread with their long nets.
  set split_limit [expr {80 * $dbu}]
  walk_tree [domain_root_net clk_core] children sinks gated
  set wide_nets {}
  foreach net [lsort -command compare_names [array names children]] {
    set driver [net_driver $net]
    if {[llength $children($net)] < 3 || $driver eq "" || [$net getBTerms] ne ""} continue
    if {[regexp {_(port_buffer|trunk_\d+)$} [[$driver getInst] getName]]} continue
    if {[location_span $net] > $split_limit} {
      lappend wide_nets $net
    }
  }
  set split_count 0
  foreach net $wide_nets {
    lassign [[[net_driver $net] getInst] getLocation] x0 y0
    set items {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|ICG|DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
        lappend items [list $iterm {*}[[$iterm getInst] getLocation]]
      }
    }
    foreach group [split_sinks $items 1000 40.0] {
      set x [median [lmap item $group {lindex $item 1}]]
      set y [median [lmap item $group {lindex $item 2}]]
      set side [expr {$y > $middle}]
      if {[llength $group] == 1} {
        set x [expr {($x0 + $x) / 2.0}]
        set y [expr {($y0 + $y) / 2.0}]
      }
      if {$y > $row_y0 && $y < $row_y1} {
        set y [expr {$side ? $row_y1 + $dbu : $row_y0 - 2 * $dbu}]
      }
      set name "clksplit_[incr split_count]"
      set buffer [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_SL] $name]
      set output [odb::dbNet_create $block "${name}_clk"]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
      foreach item $group {
        [lindex $item 0] disconnect
        [lindex $item 0] connect $output
      }
    }
  }
  puts "Tree: [llength $wide_nets] wide clk_core branch nets split with $split_count buffers"
  detailed_placement

  set ::clock_tree_built 1
  read_constraints constraints/flow.sdc
  estimate_parasitics -placement

  # Balance each tree
  # The tree builder leaves branches that cross the macro row later than the
  # rest. Working down from the root, each net whose latest leaf is more than
  # half a buffer early gets buffers in front of all its loads, so early
  # subtrees are delayed as a whole. The target is the 95th percentile of the
  # leaves, so that a few late leaves do not set the latency of the whole
  # tree. It is taken once: measured again in each pass, it crept 10 ps
  # later as the pads of the first passes overshot (run c8).
  # A padding buffer adds 16 to 22 ps at SS, with the derate (run c6). A net
  # gets the nearest whole number of them, so that no subtree is left more
  # than half a buffer early, and the later passes correct what the first one
  # misjudged.
  set pad_step 20.0
  proc leaf_arrivals {} {
    global sinks
    set values {}
    foreach net [lsort -command compare_names [array names sinks]] {
      foreach iterm $sinks($net) {
        lappend values [rise_arrival $iterm]
      }
    }
    lsort -real $values
  }

  # A subtree without sinks reads -1 and is not padded. Run f5's tree read
  # the branch to the cfg_clk port buffer, which has only the port below it,
  # as 0 ps, and the three passes put 21 padding buffers (341 ps at SS)
  # in front of the port.
  proc latest_below {net} {
    global children sinks latest
    set value -1.0
    foreach iterm $sinks($net) {
      set value [expr {max($value, [rise_arrival $iterm])}]
    }
    foreach child $children($net) {
      set value [expr {max($value, [latest_below $child])}]
    }
    set latest($net) $value
    return $value
  }

  proc pad_net {net count master} {
    set block [ord::get_db_block]
    set driver [net_driver $net]
    lassign [[$driver getInst] getLocation] x y
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set input $net
    for {set stage 0} {$stage < $count} {incr stage} {
      set name "clkpad_[incr ::pad_count]"
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block "${name}_clk"]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set input $output
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
  }

  # Move the given loads of a net behind a chain of buffers of their own
  proc pad_loads {net loads count master} {
    set block [ord::get_db_block]
    lassign [[[net_driver $net] getInst] getLocation] x y
    set input $net
    for {set stage 0} {$stage < $count} {incr stage} {
      set name "clkpad_[incr ::pad_count]"
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block "${name}_clk"]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set input $output
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
  }

  proc pad_tree {net target shift} {
    global children sinks latest pad_step db
    # Registers hung directly on a net that also drives buffers are padded
    # on their own.
    if {[llength $children($net)] && [llength $sinks($net)]} {
      set direct 0.0
      foreach iterm $sinks($net) {
        set direct [expr {max($direct, [rise_arrival $iterm])}]
      }
      set early [expr {$target - $direct - $shift}]
      if {$early >= $pad_step / 2} {
        pad_loads $net $sinks($net) [expr {min(8, int(round($early / $pad_step)))}] [$db findMaster BUFx4_ASAP7_75t_SL]
        set sinks($net) {}
      }
    }
    if {$latest($net) < 0} {
      return
    }
    set early [expr {$target - $latest($net) - $shift}]
    if {$early >= $pad_step / 2} {
      set count [expr {min(8, int(round($early / $pad_step)))}]
      set master [[[net_driver $net] getInst] getMaster]
      if {![string match BUF* [$master getName]]} {
        set master [$db findMaster BUFx16f_ASAP7_75t_SL]
      }
      pad_net $net $count $master
      set shift [expr {$shift + $count * $pad_step}]
    }
    foreach child $children($net) {
      pad_tree $child $target $shift
    }
  }

  set ::pad_count 0

  # Divider, its output inverter and the clock mux beside the clk_core root
  # buffer at the port, and a strong buffer after the mux
  # The divider is clocked from the root buffer's output, the earliest point
  # of the tree. The mux (AO22x2) and the divider's inverter are weak: each took
  # about 100 ps at SS driving a wire, so they sit together and a BUFx16f at the
  # mux drives the wire to the clk_cfg tree.
  set root_buffer [$block findInst clk_core_port_buffer]
  lassign [$root_buffer getLocation] root_x root_y
  set cfg_mux [[net_driver [cfg_clock_root_net]] getInst]
  $divider setLocation $root_x [expr {$root_y + 2 * $dbu}]
  $cfg_mux setLocation [expr {$root_x + 4 * $dbu}] [expr {$root_y + 2 * $dbu}]
  foreach iterm [[[$divider findITerm QN] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setLocation [expr {$root_x + 2 * $dbu}] [expr {$root_y + 2 * $dbu}]
    }
  }
  # The mux's scan input takes clk_core from the root buffer beside it; left on
  # the tree it would load the clock-gate branch with a wire to the port.
  set root_net [[$root_buffer findITerm Y] getNet]
  foreach iterm [$cfg_mux getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      $iterm disconnect
      $iterm connect $root_net
    }
  }
  pad_net [cfg_clock_root_net] 1 [$db findMaster BUFx16f_ASAP7_75t_SL]
  [$block findInst clkpad_1] setLocation [expr {$root_x + 6 * $dbu}] [expr {$root_y + 2 * $dbu}]
  detailed_placement
  estimate_parasitics -placement

  foreach domain $domains {
    for {set pass 0} {$pass < 3} {incr pass} {
      array unset latest
      set root [domain_root_net $domain]
      walk_tree $root children sinks gated
      latest_below $root
      if {$pass == 0} {
        set arrivals [leaf_arrivals]
        set target [lindex $arrivals [expr {int(0.95 * ([llength $arrivals] - 1))}]]
      }
      # The root net stays as it is: the divider tap sits on it.
      foreach child $children($root) {
        set tops [expr {$domain eq "clk_cfg" ? [list $child] : $children($child)}]
        foreach top $tops {
          pad_tree $top $target 0.0
        }
      }
      estimate_parasitics -placement
    }
  }
  puts "Tree: $::pad_count balancing buffers"

  # Divider on the early tap
  [$divider findITerm CLK] connect [[$root_buffer findITerm Y] getNet]

  # Macro clock branches
  # Each macro clock pin gets a buffer of its own, hung on the tree net whose
  # arrival puts the pin 35 ps ahead of the mean register leaf of its domain at
  # SS. The fast corner then sees about half that lead, where the macros' hold
  # binds. Only ungated nets serve, since the macros' clocks run freely.
  proc domain_leaf_mean {domain} {
    global children sinks gated
    walk_tree [domain_root_net $domain] children sinks gated
    set total 0.0
    set count 0
    foreach net [lsort -command compare_names [array names sinks]] {
      foreach iterm $sinks($net) {
        if {[is_macro_clock $iterm]} continue
        set total [expr {$total + [rise_arrival $iterm]}]
        incr count
      }
    }
    return [expr {$total / $count}]
  }

  # The macro lead is set in this stage's derated time, and the registers still
  # move later by about 8 ps in legalization and repair: 30 ps here gave
  # leads of 19 to 44 ps, 16 of the 22 between 29 and 40 ps, at the nominal
  # delays of the clock check (run c9).
  set macro_lead 30.0
  set branch_master [$db findMaster BUFx8_ASAP7_75t_SL]
  set branches {}
  foreach entry $macro_clocks {
    lassign $entry iterm domain
    dict lappend branches $domain $iterm
  }

  # Taps are ungated nets that stay local (pins within 80 um), so that a tap's
  # arrival holds near its driver.
  proc is_local {net} {
    global dbu
    expr {[location_span $net] <= 80 * $dbu}
  }
  proc ungated_taps {} {
    global children gated
    set taps {}
    foreach net [lsort -command compare_names [array names children]] {
      set driver [net_driver $net]
      if {$gated($net) || $driver eq "" || [$net getBTerms] ne ""} continue
      if {[string match clkmacro_* [[$driver getInst] getName]] || ![is_local $net]} continue
      lappend taps [list $net [rise_arrival $driver] [[$driver getInst] getLocation]]
    }
    return $taps
  }

  # The tap whose arrival plus the branch's own delay comes nearest the
  # target: within 40 um of the pin if one is within 8 ps, else within 80 um,
  # else the nearest in time within 120 um
  proc nearest_tap {taps location delay target} {
    global dbu
    foreach radius {40 80 120} {
      set best ""
      set best_error 1e9
      foreach tap $taps {
        lassign $tap net arrival tap_location
        set distance [expr {(abs([lindex $tap_location 0] - [lindex $location 0]) + abs([lindex $tap_location 1] - [lindex $location 1])) / double($dbu)}]
        if {$distance > $radius} continue
        set error [expr {abs($arrival + $delay + 0.2 * $distance - $target)}]
        if {$error < $best_error} {
          set best $net
          set best_error $error
        }
      }
      if {$best ne "" && $best_error < 8.0} {
        return $best
      }
    }
    return $best
  }

  set macro_buffers {}
  dict for {domain iterms} $branches {
    set target [expr {[domain_leaf_mean $domain] - $macro_lead}]
    set taps [ungated_taps]
    foreach iterm $iterms {
      set pin_box [$iterm getBBox]
      set location [list [$pin_box xMin] [$pin_box yMin]]
      set name "clkmacro_[llength $macro_buffers]"
      set buffer [odb::dbInst_create $block $branch_master $name]
      set output [odb::dbNet_create $block "${name}_clk"]
      $output setSigType CLOCK
      [$buffer findITerm A] connect [nearest_tap $taps $location 22.0 $target]
      [$buffer findITerm Y] connect $output
      $iterm connect $output
      $buffer setLocation {*}$location
      $buffer setPlacementStatus PLACED
      lappend macro_buffers [list $buffer $iterm $domain $target]
    }
  }
  detailed_placement
  estimate_parasitics -placement

  # Three rounds of correction from the measured arrivals
  for {set round 0} {$round < 3} {incr round} {
    foreach domain [dict keys $branches] {
      domain_leaf_mean $domain
      set taps [ungated_taps]
      foreach entry $macro_buffers {
        lassign $entry buffer iterm entry_domain target
        if {$entry_domain ne $domain} continue
        set arrival [rise_arrival $iterm]
        if {abs($arrival - $target) < 5.0} continue
        set input [$buffer findITerm A]
        set tap_driver [net_driver [$input getNet]]
        lassign [[$tap_driver getInst] getLocation] tap_x tap_y
        lassign [$buffer getLocation] buffer_x buffer_y
        set distance [expr {(abs($tap_x - $buffer_x) + abs($tap_y - $buffer_y)) / double($dbu)}]
        set branch [expr {$arrival - [rise_arrival $tap_driver] - 0.2 * $distance}]
        $input disconnect
        $input connect [nearest_tap $taps [$buffer getLocation] $branch $target]
      }
    }
    estimate_parasitics -placement
  }
  # Branches still late climb the tree: each round moves a late branch to the
  # net that drives its tap's buffer, one stage earlier, if that net is local
  # too. A branch hung on a net that spans the die adds its wire to every
  # register below it (run c7: registers 35 ps later at the 95th
  # percentile). Branches still early then get buffers in front of the macro
  # pin.
  for {set round 0} {$round < 3} {incr round} {
    set moved 0
    foreach entry $macro_buffers {
      lassign $entry buffer iterm domain target
      if {[rise_arrival $iterm] < $target + 10.0} continue
      set input [$buffer findITerm A]
      set tap_driver [[net_driver [$input getNet]] getInst]
      if {![string match BUF* [[$tap_driver getMaster] getName]]} continue
      set parent [[$tap_driver findITerm A] getNet]
      if {[$parent getBTerms] ne "" || ![is_local $parent]} continue
      $input disconnect
      $input connect $parent
      incr moved
    }
    estimate_parasitics -placement
    if {!$moved} break
  }
  # Feeders for branches still late
  # Where every local tap arrives too late, the branch is fed from an earlier
  # net of its tree through a chain of its own. At run f8's tree stage, three
  # anc_formatter queues were 42 to 53 ps behind their target, the four output
  # FIFO read clocks 42 to 61 ps and the input FIFO write clocks 22 ps; after
  # routing they led their registers by -3.9 to 4.9, -29.9 to -9.5 and 7.5 to
  # 9.5 ps. Their taps were leaf nets or nets whose wire reached the macro
  # unbuffered, and the nets above them span the die, so climbing stopped.
  # A feeder's first buffer stands beside the driver of the net that it
  # starts from, which then carries one more pin and no long wire, and a
  # buffer follows every 40 um towards the macro pin, along x first and then
  # along y. Nets are tried from the tap upwards, through buffers only, until
  # the pin arrives no more than 10 ps after its target; the padding below
  # then brings an early pin back to it.
  set feed_master [$db findMaster BUFx12f_ASAP7_75t_SL]
  set ::feed_count 0
  proc build_feeder {net buffer master} {
    global dbu
    set block [ord::get_db_block]
    lassign [[[net_driver $net] getInst] getLocation] x0 y0
    lassign [$buffer getLocation] x1 y1
    set dx [expr {abs($x1 - $x0)}]
    set length [expr {$dx + abs($y1 - $y0)}]
    set created {}
    set input $net
    # A driver within 40 um feeds the branch buffer directly.
    set first [expr {$length <= 40 * $dbu ? $length : 0}]
    for {set along $first} {$along < $length - 20 * $dbu} {incr along [expr {40 * $dbu}]} {
      if {$along <= $dx} {
        set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $along}]
        set y $y0
      } else {
        set x $x1
        set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $dx)}]
      }
      set name "clkmacro_feed_[incr ::feed_count]"
      set feed [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block "${name}_clk"]
      $output setSigType CLOCK
      [$feed findITerm A] connect $input
      [$feed findITerm Y] connect $output
      $feed setLocation [expr {int($x)}] [expr {int($y)}]
      $feed setPlacementStatus PLACED
      lappend created $feed
      set input $output
    }
    set pin [$buffer findITerm A]
    $pin disconnect
    $pin connect $input
    return $created
  }
  proc remove_feeder {created buffer tap} {
    set pin [$buffer findITerm A]
    $pin disconnect
    foreach feed $created {
      set output [[$feed findITerm Y] getNet]
      odb::dbInst_destroy $feed
      odb::dbNet_destroy $output
    }
    $pin connect $tap
  }
  set fed 0
  set feeders 0
  foreach entry $macro_buffers {
    lassign $entry buffer iterm domain target
    # Each trial changes nets that other branches hang on.
    estimate_parasitics -placement
    set arrival [rise_arrival $iterm]
    if {$arrival < $target + 10.0} continue
    set tap [[$buffer findITerm A] getNet]
    set candidates {}
    set net $tap
    while {1} {
      lappend candidates $net
      set driver [net_driver $net]
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
      set net [[[$driver getInst] findITerm A] getNet]
      if {$net eq "NULL" || [$net getBTerms] ne ""} break
    }
    set best ""
    set best_arrival $arrival
    foreach net $candidates {
      set created [build_feeder $net $buffer $feed_master]
      estimate_parasitics -placement
      set fed_arrival [rise_arrival $iterm]
      remove_feeder $created $buffer $tap
      if {$fed_arrival < $best_arrival} {
        set best $net
        set best_arrival $fed_arrival
      }
      if {$fed_arrival < $target + 10.0} break
    }
    if {$best ne ""} {
      incr feeders [llength [build_feeder $best $buffer $feed_master]]
      incr fed
      puts [format "Macro feeder %-55s from %-45s arrival %6.1f (tap %6.1f) target %6.1f" \
        "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$best getName] $best_arrival $arrival $target]
    }
  }
  estimate_parasitics -placement
  puts "Tree: $fed macro branches fed from earlier nets, $feeders feeder buffers"

  # Last buffer that pad_net put on a net, which is the net's one load, out
  proc unpad_net {net} {
    set pad ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set pad [$iterm getInst]
      }
    }
    remove_buffer $pad
  }
  # Early branches get one buffer a round, measured each round, towards 2 ps
  # after the target (after routing, run f8's branches led their registers
  # by about 7 ps more than at this stage). A buffer that overshoots by more
  # than it gained comes out again. Driving a macro clock pin, a BUFx4 took
  # 20 to 48 ps at SS: a count from a fixed step of 16 ps put run c11's fed
  # read clocks 36 ps late, and one BUFx4 would have turned the input FIFO
  # write clocks from 35 ps early to 13 ps late (run c12). A BUFx12f takes
  # about half as long.
  set pending $macro_buffers
  for {set round 0} {$round < 6 && [llength $pending]} {incr round} {
    estimate_parasitics -placement
    set padded {}
    foreach entry $pending {
      lassign $entry buffer iterm domain target
      set before [rise_arrival $iterm]
      if {$before >= $target + 2.0} continue
      pad_net [[$buffer findITerm Y] getNet] 1 [$db findMaster BUFx12f_ASAP7_75t_SL]
      lappend padded [list $entry $before]
    }
    estimate_parasitics -placement
    set pending {}
    foreach item $padded {
      lassign $item entry before
      lassign $entry buffer iterm domain target
      set after [rise_arrival $iterm]
      if {abs($after - $target - 2.0) > abs($before - $target - 2.0)} {
        unpad_net [[$buffer findITerm Y] getNet]
      } else {
        lappend pending $entry
      }
    }
  }
  detailed_placement
  estimate_parasitics -placement

  foreach entry $macro_buffers {
    lassign $entry buffer iterm domain target
    puts [format "Macro branch %-55s %-8s tap %-45s arrival %6.1f target %6.1f" \
      "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $domain \
      [[[$buffer findITerm A] getNet] getName] [rise_arrival $iterm] $target]
  }

  # Far sinks
  # A register placed far from the rest of its leaf net keeps a long wire of
  # its own: in run f1 a framer register 115 um from its buffer had 218 ps of
  # clock slew at TT (limit 60). An ungated register moves to the ungated
  # leaf net of its domain whose buffer is nearest, if that is within 50 um.
  # Otherwise its wire gets a BUFx16f every 40 um. Such a buffer made five
  # clk_hdmi registers 33 ps later than the rest of their tree at run f8's
  # tree stage, and the domain's registers spread over 46.7 ps.
  set far_limit 50.0
  set far_count 0
  set far_moved 0
  foreach domain $domains {
    walk_tree [domain_root_net $domain] children sinks gated
    set leaves {}
    foreach net [lsort -command compare_names [array names sinks]] {
      set driver [net_driver $net]
      if {$gated($net) || $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
      set registers 0
      foreach iterm $sinks($net) {
        if {![is_macro_clock $iterm]} {
          incr registers
        }
      }
      if {$registers == 0} continue
      lappend leaves [list $net {*}[[$driver getInst] getLocation]]
    }
    foreach net [lsort -command compare_names [array names sinks]] {
      set driver [net_driver $net]
      if {$driver eq ""} continue
      lassign [[$driver getInst] getLocation] x0 y0
      foreach iterm $sinks($net) {
        if {[is_macro_clock $iterm]} continue
        lassign [[$iterm getInst] getLocation] x1 y1
        set dx [expr {abs($x1 - $x0)}]
        set length [expr {$dx + abs($y1 - $y0)}]
        if {$length / double($dbu) <= $far_limit} continue
        set nearest ""
        set nearest_length $length
        if {!$gated($net)} {
          foreach leaf $leaves {
            lassign $leaf leaf_net lx ly
            set leaf_length [expr {abs($x1 - $lx) + abs($y1 - $ly)}]
            if {$leaf_length < $nearest_length} {
              set nearest $leaf_net
              set nearest_length $leaf_length
            }
          }
        }
        if {$nearest ne "" && $nearest_length / double($dbu) <= $far_limit} {
          puts [format "Far sink: %s %.1f um from %s, moved to %s at %.1f um" [[$iterm getInst] getName] \
            [expr {$length / double($dbu)}] [[$driver getInst] getName] [$nearest getName] [expr {$nearest_length / double($dbu)}]]
          $iterm disconnect
          $iterm connect $nearest
          incr far_moved
          continue
        }
        set stages [expr {int($length / double($dbu) / 40.0)}]
        set input $net
        for {set stage 1} {$stage <= $stages} {incr stage} {
          set along [expr {$length * $stage / ($stages + 1.0)}]
          if {$along <= $dx} {
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $along}]
            set y $y0
          } else {
            set x $x1
            set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $dx)}]
          }
          set name "clkfar_[incr far_count]"
          set buffer [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_SL] $name]
          set output [odb::dbNet_create $block "${name}_clk"]
          $output setSigType CLOCK
          [$buffer findITerm A] connect $input
          [$buffer findITerm Y] connect $output
          $buffer setLocation [expr {int($x)}] [expr {int($y)}]
          $buffer setPlacementStatus PLACED
          set input $output
        }
        puts [format "Far sink: %s %.1f um from %s, %d buffers" [[$iterm getInst] getName] \
          [expr {$length / double($dbu)}] [[$driver getInst] getName] $stages]
        $iterm disconnect
        $iterm connect $input
      }
    }
  }
  puts "Far sinks: $far_moved moved to a nearer leaf, $far_count buffers"
  detailed_placement
  estimate_parasitics -placement

  # Early register leaves padded
  # The balancing passed over some leaves: at run f8's tree stage six leaves
  # of the north ungated clk_core tree were 16 to 23 ps under the target and
  # had no padding. Each leaf net whose latest register is more than half a
  # buffer under the 95th percentile, measured now that the macro branches
  # hang on the trees, gets buffers in front of its registers. Macro branches
  # on the net stay in front of the pads.
  set trimmed 0
  foreach domain $domains {
    walk_tree [domain_root_net $domain] children sinks gated [list [$divider getName]]
    set arrivals {}
    foreach net [lsort -command compare_names [array names sinks]] {
      foreach iterm $sinks($net) {
        if {![is_macro_clock $iterm]} {
          lappend arrivals [rise_arrival $iterm]
        }
      }
    }
    set arrivals [lsort -real $arrivals]
    set target [lindex $arrivals [expr {int(0.95 * ([llength $arrivals] - 1))}]]
    foreach net [lsort -command compare_names [array names sinks]] {
      set registers {}
      set last 0.0
      foreach iterm $sinks($net) {
        if {[is_macro_clock $iterm]} continue
        lappend registers $iterm
        set last [expr {max($last, [rise_arrival $iterm])}]
      }
      set early [expr {$target - $last}]
      if {![llength $registers] || $early < $pad_step / 2} continue
      set master [[[net_driver $net] getInst] getMaster]
      if {![string match BUF* [$master getName]]} {
        set master [$db findMaster BUFx16f_ASAP7_75t_SL]
      }
      pad_loads $net $registers [expr {min(8, int(round($early / $pad_step)))}] $master
      incr trimmed
    }
  }
  puts "Tree: $trimmed early register leaves padded"
  detailed_placement
  estimate_parasitics -placement

  # Macro branches set again
  # The late padding above moves the register leaves later after the macro
  # targets were taken: in run c16 the clk_core registers' mean came 13 ps
  # later on the global-route estimate than at the targets, and the macro
  # pins led it by up to 52.6 ps. The targets are taken again from the
  # registers' mean now, and each pin gets one BUFx12f a round, or loses one
  # of its pads if it is late, measured each round, and a change that leaves
  # the pin further from its target comes out again. The macro lead is set in
  # this stage's time, whose late derate of 1.05 lies on every clock cell
  # and wire: in run c18, 27 ps here gave the registers' mean of this stage
  # divided by 1.05 at the clock check, to 0.1 ps, and leads of 19.4 to 32.5
  # ps there. In run c16 the leads grew by about 4.5 ps from that check to
  # the global-route estimate, so 32 ps here aims at about 30.5 at the check
  # and 35 after routing. The ECO's macro step corrects each pin on the
  # routed parasitics.
  set final_lead 32.0
  set retarget {}
  foreach domain [dict keys $branches] {
    set target [expr {[domain_leaf_mean $domain] - $final_lead}]
    foreach entry $macro_buffers {
      lassign $entry buffer iterm entry_domain
      if {$entry_domain eq $domain} {
        lappend retarget [list $buffer $iterm $domain $target]
      }
    }
  }
  set macro_buffers $retarget
  proc first_pad {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match clkpad_* [[$iterm getInst] getName]]} {
        return 1
      }
    }
    return 0
  }
  set pending $macro_buffers
  set macro_changes 0
  for {set round 0} {$round < 6 && [llength $pending]} {incr round} {
    estimate_parasitics -placement
    set changed {}
    foreach entry $pending {
      lassign $entry buffer iterm domain target
      set net [[$buffer findITerm Y] getNet]
      set before [rise_arrival $iterm]
      if {$before < $target - 4.0} {
        pad_net $net 1 [$db findMaster BUFx12f_ASAP7_75t_SL]
        lappend changed [list $entry $before pad]
      } elseif {$before > $target + 4.0 && [first_pad $net]} {
        unpad_net $net
        lappend changed [list $entry $before unpad]
      }
    }
    estimate_parasitics -placement
    set pending {}
    foreach item $changed {
      lassign $item entry before change
      lassign $entry buffer iterm domain target
      set net [[$buffer findITerm Y] getNet]
      set after [rise_arrival $iterm]
      if {abs($after - $target) > abs($before - $target)} {
        if {$change eq "pad"} {
          unpad_net $net
        } else {
          pad_net $net 1 [$db findMaster BUFx12f_ASAP7_75t_SL]
        }
      } else {
        incr macro_changes
        lappend pending $entry
      }
    }
  }
  detailed_placement
  estimate_parasitics -placement
  puts "Tree: macro branches set again against the registers' mean, $macro_changes pads added or taken out"
  foreach entry $macro_buffers {
    lassign $entry buffer iterm domain target
    puts [format "Macro branch again %-55s %-8s arrival %6.1f target %6.1f" \
      "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $domain [rise_arrival $iterm] $target]
  }

  # Tree cells fixed
  # Legalizing around the hold buffers moved tree buffers by up to 40 um and
  # made the leaves later. From here on the trees stay where they are.
  foreach domain $domains {
    walk_tree [domain_root_net $domain] children sinks gated
    foreach net [lsort -command compare_names [array names children]] {
      set driver [net_driver $net]
      if {$driver ne "" && [[$driver getInst] getPlacementStatus] eq "PLACED"} {
        [$driver getInst] setPlacementStatus FIRM
      }
    }
  }
  $divider setPlacementStatus FIRM
  $cfg_mux setPlacementStatus FIRM

  # Repair at the slow corner
  estimate_parasitics -placement
  repair_design -slew_margin 15 -cap_margin 10
  repair_timing -setup -repair_tns 100 -max_passes 10
  repair_hold 10
  detailed_placement
  estimate_parasitics -placement
  puts [slack_line max]
  puts [slack_line min]
  write_db $result_dir/6_1_tree.odb
}
