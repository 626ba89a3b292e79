# Walking and measuring the clock trees: shared by the tree stage and the
# clock checks

# The mux output that drives the clk_cfg tree
proc cfg_clock_root_net {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *u_cfg_clock_mux.u_mux [$inst getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  utl::error FLW 20 "no clk_cfg clock mux"
}

proc domain_root_net {domain} {
  if {$domain eq "clk_cfg"} {
    return [cfg_clock_root_net]
  }
  return [[[ord::get_db_block] findBTerm $domain] getNet]
}

proc is_macro_clock {iterm} {
  expr {[[[$iterm getInst] getMaster] isBlock] && [regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]}
}

# Orders database objects by name, for lsort -command. The arrays of
# walk_tree are keyed by object handles, whose order changes from one session
# to the next, so every loop that names new cells or breaks ties takes its
# nets in name order.
proc compare_names {a b} {
  string compare [$a getName] [$b getName]
}

# Walk a tree down from its root net through buffers and clock gates. Clears
# and fills the arrays named by the caller: children(net) lists the nets one stage
# below, sinks(net) the register and macro clock pins on the net, and gated(net)
# is 1 below a clock gate.
proc walk_tree {root_net children_var sinks_var gated_var {skip {}}} {
  upvar 1 $children_var children $sinks_var sinks $gated_var gated
  array unset children
  array unset sinks
  array unset gated
  set frontier [list $root_net]
  set gated($root_net) 0
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      set children($net) {}
      set sinks($net) {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst getName] in $skip} continue
        set master [[$inst getMaster] getName]
        if {[is_macro_clock $iterm]} {
          lappend sinks($net) $iterm
        } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend sinks($net) $iterm
        } elseif {[regexp {^(BUF|ICG)} $master]} {
          set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
          set child [$output getNet]
          if {$child eq "NULL"} continue
          lappend children($net) $child
          set gated($child) [expr {$gated($net) || [string match ICG* $master]}]
          lappend next $child
        }
      }
    }
    set frontier $next
  }
}

proc iterm_pin {iterm} {
  get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc rise_arrival {iterm {kind max}} {
  set value [get_property [iterm_pin $iterm] arrival_${kind}_rise]
  if {$value eq ""} {
    return 0.0
  }
  return $value
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Moves the loads of a buffer's output net to its input net and returns them
proc move_loads {inst} {
  set input [[$inst findITerm A] getNet]
  set moved {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
      lappend moved $iterm
    }
  }
  return $moved
}

# Takes a buffer out of the netlist: its loads move to its input net, and
# the buffer and its output net are deleted.
proc remove_buffer {inst} {
  set output [[$inst findITerm Y] getNet]
  move_loads $inst
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Half-perimeter of the locations of a net's instances, in database units
proc location_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}
}
