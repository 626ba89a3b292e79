# Placement: global placement, scan stitching by location, port buffers,
# detailed placement and a timing report at the slow corner
source [file join [file dirname [info script]] platform.tcl]
set result_dir $::env(RESULT_DIR)
set_thread_count 8

read_db $result_dir/4_pdn.odb
read_timing_views
read_constraints constraints/flow.sdc
# The kit's fractional-drive cells crowd the pins. Scan flops and clock gates
# come from the flow, never from repair.
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4*}]
source $platform/setRC.tcl
# Clock wires are estimated on M5, where the tree will be routed.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set db [ord::get_db]

# Global placement, first pass
# The first pass, without the pins, places the cells roughly. The scan
# chains and the scan_en tree are built on that placement, the pins move
# along their sides to the cells, and the timing-driven pass places again.
# The chains and the tree must exist before that pass, whose repair of
# scan_en would otherwise be kept as a chain of buffers 40 deep.
global_placement -skip_io -density 0.60

# Scan chains
# The flops of one clock tree are ordered along a serpentine path in bands
# 10 um high and cut into that tree's chains.
source constraints/scan_chains.tcl
# A synchronizer's first stage takes data from a flop of another tree. No
# chain may end on one.
proc first_stage {inst root} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 3} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
      return [expr {[clock_root $driver] ne $root}]
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set flops_by_root {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend flops_by_root [clock_root $inst] $inst
  }
}
if {[dict exists $flops_by_root ""]} {
  utl::error FLW 5 "[llength [dict get $flops_by_root {}]] scan flops reach no clock root"
}

set band [expr {10 * [$block getDbUnitsPerMicron]}]
set chain_file [open $result_dir/5_place_chains.txt w]
foreach {root first last period} $scan_chain_clocks {
  set ordered {}
  foreach inst [dict get $flops_by_root $root] {
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $band}]
    lappend ordered [list $row [expr {$row % 2 ? -[$box xMin] : [$box xMin]}] $inst]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] {lindex $item 2}]
  set chains [expr {$last - $first + 1}]
  set length [expr {int(ceil(double([llength $ordered]) / $chains))}]
  if {$length > 600} {
    utl::error FLW 6 "$root has [llength $ordered] scan flops, over 600 a chain in $chains chains"
  }
  for {set chain $first} {$chain <= $last} {incr chain} {
    set start [expr {($chain - $first) * $length}]
    set members [lrange $ordered $start [expr {$start + $length - 1}]]
    if {[first_stage [lindex $members end] $root]} {
      set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    foreach inst $members {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$tie ne "NULL" && [llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
      odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
      odb::dbNet_destroy $tie
    }
    puts $chain_file "chain $chain $root [llength $members] [lmap inst $members {$inst getName}]"
  }
}
close $chain_file

# Port buffers
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# scan_en tree
# scan_en reaches every scan flop and clock gate. Its loads are cut into
# groups of at most 16 along a serpentine path, each group gets a buffer at
# its centre, and the buffers are grouped again until the port buffer
# drives 16 or fewer.
proc build_buffer_tree {net master fanout} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set level 0
  while {[llength $loads] > $fanout} {
    set band [expr {int(sqrt(double([$core dx]) * [$core dy] * $fanout / [llength $loads]))}]
    set ordered {}
    foreach iterm $loads {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set row [expr {($y - [$core yMin]) / $band}]
      lappend ordered [list $row [expr {$row % 2 ? -$x : $x}] $x $y $iterm]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]
    set inputs {}
    for {set start 0} {$start < [llength $ordered]} {incr start $fanout} {
      set group [lrange $ordered $start [expr {$start + $fanout - 1}]]
      set name "[$net getName]_tree_${level}_[expr {$start / $fanout}]"
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block $name]
      [$buffer findITerm Y] connect $output
      set x 0
      set y 0
      foreach item $group {
        lassign $item row key load_x load_y iterm
        $iterm disconnect
        $iterm connect $output
        incr x $load_x
        incr y $load_y
      }
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend inputs [$buffer findITerm A]
    }
    set loads $inputs
    incr level
  }
  foreach iterm $loads {
    $iterm connect $net
  }
}
set scan_enable [[$block findBTerm scan_en] getNet]
set port_loads [$scan_enable getITerms]
if {[llength $port_loads] == 1 && [string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  set scan_enable [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
}
build_buffer_tree $scan_enable [$db findMaster BUFx4_ASAP7_75t_L] 16

# Pins and global placement
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 1 -min_distance_in_tracks
global_placement -timing_driven -routability_driven -density 0.60
write_db $result_dir/5_1_global_place.odb

# Tie cells
# Synthesis leaves one tie cell of each value for the whole design, and the
# low one drove 129 pins across the die with a slew of 9 ns. Every load gets a
# tie cell of its own beside it.
set tie_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^TIE(HI|LO)} $master -> value]} {
    dict set tie_masters $master [dict get {HI H LO L} $value]
  }
}
dict for {master port} $tie_masters {
  set library [get_name [get_property [lindex [get_lib_cells */$master] 0] library]]
  repair_tie_fanout -separation 1 $library/$master/$port
}

# Electrical repair
# Sign-off holds every slew to the kit's 320 ps. 15% of that is kept for the
# clock tree and routing.
estimate_parasitics -placement
repair_design -slew_margin 15 -cap_margin 10
global_connect

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies
write_db $result_dir/5_place.odb

# Timing at the slow corner, by clock
estimate_parasitics -placement
set report [open $result_dir/5_place_timing.txt w]
puts $report [format "%-10s %10s %12s %10s" clock "WNS ps" "TNS ps" failing]
foreach clock {clk_core clk_cfg clk_hdmi clk_sdi clk_pass} {
  set worst [get_property [find_timing_paths -path_group $clock -path_delay max] slack]
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
    incr failing
  }
  puts $report [format "%-10s %10.1f %12.1f %10d" $clock $worst $total $failing]
}
close $report
puts [read [open $result_dir/5_place_timing.txt]]
file delete $result_dir/5_place_paths.txt
foreach clock {clk_core clk_cfg clk_hdmi clk_sdi clk_pass} {
  report_checks -path_delay max -path_group $clock -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $result_dir/5_place_paths.txt
}
report_design_area
