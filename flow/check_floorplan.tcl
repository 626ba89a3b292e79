# Floorplan and scan rules, held on a placed database
# The database is build/pd/5_place.odb unless CHECK_DB names another.
source [file join [file dirname [info script]] platform.tcl]
set database $::env(RESULT_DIR)/5_place.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Outline and utilization
# The outline is 1.6:1 and was set at 53% of cells and macros. Placement
# adds port and repair buffers, so up to 60% is allowed here; under 50%
# means the core was sized by the line-buffer row and not by the cells.
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - 1.6) > 0.016} {
  fail [format "outline: aspect %.3f, not 1.6" $aspect]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_width / $core_height}]
puts [format "Core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $core_width $core_height $cell_area $macro_area $utilization]
if {$utilization < 50.0 || $utilization > 60.0} {
  fail [format "utilization: %.1f%%, outside 50 to 60%%" $utilization]
}

# Macros
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [[$inst getBBox] xMin] $inst]
    }
  }
  return [lmap item [lsort -integer -index 0 $found] {lindex $item 1}]
}
set core_x_mid [expr {([$core xMin] + [$core xMax]) / 2.0}]
set core_y_mid [expr {([$core yMin] + [$core yMax]) / 2.0}]

# Line-buffer row: six pairs, left R180 and right MX, 10 um channels inside
# a pair and 1 um between pairs, on one level, centred on the die.
set banks [macros_of fakeram_256x128]
if {[llength $banks] != 12} {
  fail "line buffers: [llength $banks] macros, not 12"
}
set channels {}
set levels {}
foreach inst $banks {
  dict incr levels [[$inst getBBox] yMin]
}
set row_y [lindex [lsort -integer -stride 2 -index 1 -decreasing $levels] 0]
for {set slot 0} {$slot < [llength $banks]} {incr slot} {
  set inst [lindex $banks $slot]
  set box [$inst getBBox]
  set expected [expr {$slot % 2 ? "MX" : "R180"}]
  if {[$inst getOrient] ne $expected} {
    fail "line buffers: [$inst getName] is [$inst getOrient], not $expected"
  }
  if {[$box yMin] != $row_y} {
    fail "line buffers: [$inst getName] is off the row"
  }
  if {$slot > 0} {
    set gap [um [expr {[$box xMin] - [[[lindex $banks [expr {$slot - 1}]] getBBox] xMax]}]]
    set expected_gap [expr {$slot % 2 ? 10.0 : 1.0}]
    if {abs($gap - $expected_gap) > 0.06} {
      fail [format "line buffers: %.2f um before [$inst getName], not %.0f" $gap $expected_gap]
    }
    if {$slot % 2} {
      lappend channels [list [[[lindex $banks [expr {$slot - 1}]] getBBox] xMax] [$box yMin] [$box xMin] [$box yMax]]
    }
  }
}
set corridor_x0 [[[lindex $banks 5] getBBox] xMin]
set corridor_x1 [[[lindex $banks 6] getBBox] xMax]
if {abs(($corridor_x0 + $corridor_x1) / 2.0 - $core_x_mid) > $dbu} {
  fail "corridor: its centre is more than 1 um off the die's"
}

# The other macros by band
foreach inst [macros_of fakeregfile_128x64] {
  set box [$inst getBBox]
  if {[$box xMax] > $core_x_mid || [$box yMax] > $row_y} {
    fail "input FIFO: [$inst getName] is not in the south-west"
  }
}
foreach inst [macros_of fakeram7_256x32] {
  if {[[$inst getBBox] yMin] < $row_y + round(84.0 * $dbu)} {
    fail "ancillary queue: [$inst getName] is not in the north band"
  }
}
foreach inst [macros_of fakeregfile_32x46] {
  set box [$inst getBBox]
  if {[$box xMin] < $core_x_mid || [$box yMin] < $core_y_mid} {
    fail "output FIFO: [$inst getName] is not in the north-east"
  }
}

# Keep-outs: no cell in a channel
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      fail "keep-out: [$inst getName] lies in a channel"
    }
  }
}

# Pin sides
# West: HDMI. East: SDI. North: the pass-through output, over the corridor.
# South: the rest, with the pass-through input under the corridor.
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set distances [list \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  switch -glob -- $name {
    hdmi_* - clk_hdmi - rst_hdmi_n { set expected west }
    sdi* - clk_sdi - rst_sdi_n { set expected east }
    pass_out* { set expected north }
    default { set expected south }
  }
  if {$side ne $expected} {
    fail "pins: $name is on the $side side, not the $expected"
  }
  if {[string match pass_* $name] && ([$box xMin] < $corridor_x0 || [$box xMax] > $corridor_x1)} {
    fail "pins: $name is outside the corridor"
  }
  foreach pin [$bterm getBPins] {
    foreach pin_box [$pin getBoxes] {
      if {[[$pin_box getTechLayer] getRoutingLevel] > 7} {
        fail "layers: pin $name is on [[$pin_box getTechLayer] getName]"
      }
    }
  }
}

# Routing layers: signals on M1 to M7, supply meshes on M8 and M9, and on M7
# only the vias of the stacks
# A strap is a supply wire longer than 1 um. The grid generator also leaves
# a few landing patches of a via, 70 nm long, on M7.
foreach net_name {VDD VSS} {
  set layers {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && max([$wire getDX], [$wire getDY]) > $dbu} {
        dict incr layers [[$wire getTechLayer] getName]
      }
    }
  }
  foreach layer {M8 M9} {
    if {![dict exists $layers $layer]} {
      fail "layers: $net_name has no $layer mesh"
    }
  }
  if {[dict exists $layers M7]} {
    fail "layers: $net_name has [dict get $layers M7] straps on M7"
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[[$shape getTechLayer] getRoutingLevel] > 7} {
      fail "layers: [$net getName] is routed on [[$shape getTechLayer] getName]"
      break
    }
  }
}

# Scan chains
# Each chain runs from its scan_in port through buffers to the SI pins of
# one clock tree's flops and out of its scan_out port. There are 20, none
# longer than 600 flops, and every scan flop is in exactly one.
proc reached_pins {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {[regexp {^(BUF|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[reached_pins [$output getNet]]
        }
      }
    }
  }
  return $found
}
proc reached_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set port [reached_port [$output getNet]]
          if {$port ne ""} {
            return $port
          }
        }
      }
    }
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained {}
set chain_count 0
for {set chain 0} {$chain < 20} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "chains: scan_in\[$chain\] is missing or unconnected"
    continue
  }
  set net [$port getNet]
  set members {}
  set roots {}
  while {1} {
    set pins [reached_pins $net]
    if {[llength $pins] == 0} break
    if {[llength $pins] > 1} {
      fail "chains: chain $chain forks after [llength $members] flops"
      break
    }
    set flop [[lindex $pins 0] getInst]
    if {[dict exists $chained [$flop getName]]} {
      fail "chains: [$flop getName] is in two chains or a loop"
      break
    }
    dict set chained [$flop getName] $chain
    lappend members $flop
    dict set roots [clock_root $flop] 1
    set net [[$flop findITerm QN] getNet]
  }
  if {[llength $members] == 0} continue
  incr chain_count
  set end [reached_port $net]
  if {$end ne "scan_out\[$chain\]"} {
    fail "chains: chain $chain ends at '$end', not scan_out\[$chain\]"
  }
  if {[llength $members] > 600} {
    fail "chains: chain $chain has [llength $members] flops, over 600"
  }
  if {[dict size $roots] != 1} {
    fail "chains: chain $chain mixes the clock trees [dict keys $roots]"
  }
  puts "Chain $chain: [llength $members] flops on [dict keys $roots]"
}
if {$chain_count == 0} {
  puts "Scan chains are not stitched yet"
} elseif {[dict size $chained] != $scan_flops} {
  fail "chains: [dict size $chained] of $scan_flops scan flops are in chains"
}

if {$failures} {
  utl::error FLW 11 "$failures floorplan and scan rules failed on $database"
}
puts "Floorplan and scan rules hold on $database"
