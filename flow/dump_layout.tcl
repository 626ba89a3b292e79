# Geometry of the final database for the unit and clock-tree pictures
# (LAYOUT_DB, LAYOUT_FILE; coordinates in um)
set flow_dir [file dirname [info script]]
source [file join $flow_dir clock_tree.tcl]

set_thread_count 4
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(LAYOUT_FILE) w]

proc um {value} {
  global dbu
  format %.3f [expr {double($value) / $dbu}]
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc center_um {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

puts $out "die [join [box_um [$block getDieArea]]]"

# Cells and macros with their signal pins and nets
# Taps and fill are left out. The nets let the picture give a unit to the
# synthesized cells, whose names carry none.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
  set kind [expr {[$master isBlock] ? "macro" : "cell"}]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend nets "[[$iterm getMTerm] getName]=[$net getName]"
  }
  puts $out "$kind [$inst getName] [$master getName] [join [box_um [$inst getBBox]]] [join $nets]"
}

# clk_core tree from the port down
set root [domain_root_net clk_core]
walk_tree $root children sinks gated
set port [$block findBTerm clk_core]
set port_box [$port getBBox]
puts $out "port clk_core [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]] [um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]"
foreach net [array names children] {
  set driver [net_driver $net]
  set source [expr {$driver eq "" ? "clk_core" : [[$driver getInst] getName]}]
  if {$driver ne ""} {
    set inst [$driver getInst]
    puts $out "node [$inst getName] [[$inst getMaster] getName] [join [center_um $inst]]"
  }
  foreach child $children($net) {
    puts $out "edge $source [[[net_driver $child] getInst] getName]"
  }
  foreach iterm $sinks($net) {
    set inst [$iterm getInst]
    if {[is_macro_clock $iterm]} {
      set pin_box [$iterm getBBox]
      set x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
      set y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
      puts $out "macro_pin [$inst getName] [[$iterm getMTerm] getName] $x $y $source"
    } else {
      puts $out "register [$inst getName] [join [center_um $inst]] $source"
    }
  }
}
close $out
