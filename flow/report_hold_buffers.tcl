# Hold buffers against their budget of the standard-cell area, by domain
# pair, by macro and by scan chain (HOLD_DB, HOLD_CHAINS; HOLD_BUDGET_PCT,
# default 10)
set flow_dir [file dirname [info script]]
source [file join $flow_dir platform.tcl]
source [file join $flow_dir corners.tcl]

set budget_pct [expr {[info exists ::env(HOLD_BUDGET_PCT)] ? $::env(HOLD_BUDGET_PCT) : 10.0}]
read_db $::env(HOLD_DB)
# Hold binds at the fast corner, where the start and end clocks are read.
read_corner_views fast
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area_of {inst} {
  global dbu
  set master [$inst getMaster]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Scan chain of every flop, from the stitching list of placement
set chain_of {}
set chains [open $::env(HOLD_CHAINS)]
while {[gets $chains line] >= 0} {
  set members [lassign $line keyword chain root length]
  foreach name $members {
    dict set chain_of $name $chain
  }
}
close $chains

# Standard-cell area: every core cell but taps, fill and decap
set cell_area 0.0
set hold_buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set cell_area [expr {$cell_area + [area_of $inst]}]
  if {[string match hold* [$inst getName]]} {
    lappend hold_buffers $inst
  }
}

set by_pair {}
set by_macro {}
set by_chain {}
proc add {dict_var key area} {
  upvar 1 $dict_var table
  if {![dict exists $table $key]} {
    dict set table $key [list 0 0.0]
  }
  lassign [dict get $table $key] count total
  dict set table $key [list [incr count] [expr {$total + $area}]]
}

# Each buffer is charged to the worst hold path through it: its clocks, and
# the macro or scan chain at its end.
set hold_area 0.0
foreach inst $hold_buffers {
  set area [area_of $inst]
  set hold_area [expr {$hold_area + $area}]
  set path [lindex [find_timing_paths -through [get_pins [$inst getName]/Y] -path_delay min] 0]
  if {$path eq ""} {
    add by_pair "no timed path" $area
    continue
  }
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  set from [expr {$start_clock eq "" ? "input" : [get_name $start_clock]}]
  set to [expr {$end_clock eq "" ? "output" : [get_name $end_clock]}]
  add by_pair "$from -> $to" $area
  set endpoint [get_property $path endpoint]
  if {[get_property $endpoint is_port]} continue
  set load [[sta::sta_to_db_pin $endpoint] getInst]
  if {[[$load getMaster] isBlock]} {
    add by_macro [$load getName] $area
  } elseif {[get_property $endpoint lib_pin_name] eq "SI" && [dict exists $chain_of [$load getName]]} {
    add by_chain "chain [dict get $chain_of [$load getName]]" $area
  }
}

set report [open $::env(RESULT_DIR)/hold_buffers.txt w]
proc out {line} {
  global report
  puts $line
  puts $report $line
}
proc table {title rows} {
  out ""
  out [format "%-60s %7s %10s" $title buffers "area um2"]
  foreach key [lsort -dictionary [dict keys $rows]] {
    lassign [dict get $rows $key] count area
    out [format "%-60s %7d %10.2f" $key $count $area]
  }
}
set share [expr {100.0 * $hold_area / $cell_area}]
out [format "Hold buffers: %d, %.2f um2 of %.2f um2 standard-cell area (%.2f%%, budget %.1f%%)" \
  [llength $hold_buffers] $hold_area $cell_area $share $budget_pct]
table "Domain pair (launch -> capture)" $by_pair
table "Macro" $by_macro
table "Scan chain" $by_chain
close $report
if {$share > $budget_pct} {
  utl::error FLW 40 [format "hold buffers take %.2f%% of the standard-cell area, over the %.1f%% budget" $share $budget_pct]
}
puts "Hold buffers within budget"
