# Stage-by-stage clock path of clk_core at one corner, from the clock port
# to three sinks: the latest register, the earliest macro clock pin and the
# median register. Each line is one cell of the path: its kind (port buffer,
# trunk, tree, gate, balancing, macro branch, far-sink), its master, where it
# stands, the delay of the wire into it and of the cell itself.
# CHECK_DB, CHECK_CORNER (slow or fast), CHECK_MODE (func or shift),
# optionally CHECK_SPEF; writes clock_path_MODE_CORNER.txt in RESULT_DIR.
set flow_dir [file dirname [info script]]
source [file join $flow_dir platform.tcl]
source [file join $flow_dir corners.tcl]
source [file join $flow_dir clock_tree.tcl]

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
read_db $::env(CHECK_DB)
read_corner_views [list $corner]
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
unset_timing_derate
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted ([file tail $::env(CHECK_SPEF)])"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated at placement, clock wires at M5"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(RESULT_DIR)/clock_path_${mode}_${corner}.txt w]
proc out {line} {
  global report
  puts $line
  puts $report $line
}

proc stage_kind {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  foreach {pattern kind} {
    *_port_buffer port *_trunk_* trunk clkfar_* far clkmacro_* macro-branch
    clkpad_* balance clkbuf_* tree
  } {
    if {[string match $pattern $name]} {
      return $kind
    }
  }
  if {[string match ICG* $master]} {
    return gate
  }
  return other
}

# Driver pins from the sink back to the port
proc path_to_port {iterm} {
  set stages {}
  set pin $iterm
  while 1 {
    set net [$pin getNet]
    if {[llength [$net getBTerms]]} break
    set driver [net_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    set stages [linsert $stages 0 [list $input $driver $pin]]
    set pin $input
  }
  return $stages
}

walk_tree [domain_root_net clk_core] children sinks gated
set registers {}
set macros {}
foreach net [array names sinks] {
  foreach iterm $sinks($net) {
    set item [list $iterm [rise_arrival $iterm]]
    if {[is_macro_clock $iterm]} {
      lappend macros $item
    } else {
      lappend registers $item
    }
  }
}
set registers [lsort -real -index 1 $registers]
set macros [lsort -real -index 1 $macros]
set picks [list "latest register" [lindex $registers end] \
  "earliest macro pin" [lindex $macros 0] \
  "median register" [lindex $registers [expr {[llength $registers] / 2}]]]

out "clk_core clock paths, mode $mode, corner $corner, parasitics $parasitics"
out "Times in ps from the clk_core port; wire is the delay from the driving pin to this cell's input."
set totals {}
foreach {label pick} $picks {
  lassign $pick sink arrival
  out ""
  out [format "%s: %s/%s at %.1f ps" $label [[$sink getInst] getName] [[$sink getMTerm] getName] $arrival]
  out [format "  %-13s %-24s %-22s %9s %7s %7s %8s" kind master location "x,y um" wire cell arrival]
  set previous 0.0
  set by_kind [dict create wire 0.0]
  foreach stage [path_to_port $sink] {
    lassign $stage input driver load
    set inst [$driver getInst]
    set at_input [rise_arrival $input]
    set at_output [rise_arrival $driver]
    set wire [expr {$at_input - $previous}]
    set cell [expr {$at_output - $at_input}]
    lassign [$inst getLocation] x y
    set kind [stage_kind $inst]
    out [format "  %-13s %-24s %-22s %4.0f,%-4.0f %7.1f %7.1f %8.1f" $kind [[$inst getMaster] getName] \
      [string range [$inst getName] end-21 end] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $wire $cell $at_output]
    dict set by_kind wire [expr {[dict get $by_kind wire] + $wire}]
    if {![dict exists $by_kind $kind]} {
      dict set by_kind $kind 0.0
    }
    dict set by_kind $kind [expr {[dict get $by_kind $kind] + $cell}]
    set previous $at_output
  }
  set last_wire [expr {$arrival - $previous}]
  dict set by_kind wire [expr {[dict get $by_kind wire] + $last_wire}]
  out [format "  %-13s %-24s %-22s %9s %7.1f %7s %8.1f" sink "" "" "" $last_wire "" $arrival]
  set line "  by kind:"
  dict for {kind value} $by_kind {
    append line [format " %s %.1f," $kind $value]
  }
  out [string trimright $line ,]
}
close $report
