# Constraints, macros and supplies of the placed design, or of CHECK_FLOW_DB
source [file join [file dirname [info script]] platform.tcl]
set result_dir $::env(RESULT_DIR)
set_thread_count 8

if {[info exists ::env(CHECK_FLOW_DB)]} {
  read_db $::env(CHECK_FLOW_DB)
  set ::clock_tree_built 1
} else {
  read_db $result_dir/5_place.odb
}
read_timing_views
read_constraints constraints/flow.sdc
set block [ord::get_db_block]
set failures 0

# Constraints
# check_setup lists each problem under a heading and its objects indented
# below. A forwarded clock's port is the source of its clock, not a data
# endpoint, so it is left out.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
utl::teeStringBegin
check_setup -verbose -no_clock -unconstrained_endpoints -multiple_clock -loops -generated_clocks
set log [utl::teeStringEnd]
set heading ""
foreach line [split $log "\n"] {
  if {[regexp {^\S} $line]} {
    set heading $line
  } elseif {[regexp {^\s+(\S+)} $line -> object] && $object ni $clock_ports} {
    puts "FAIL constraints: $heading $object"
    incr failures
  }
}

# Macros
# Each macro lies inside the core, is fixed, and overlaps no other macro.
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL macro: [$inst getName] lies outside the core"
    incr failures
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "FAIL macro: [$inst getName] is [$inst getPlacementStatus]"
    incr failures
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      puts "FAIL macro: [$inst getName] overlaps $other"
      incr failures
    }
  }
  lappend boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[catch {check_placement -verbose} message]} {
  puts "FAIL placement: $message"
  incr failures
}

# Supplies
if {[catch {check_supplies} message]} {
  puts "FAIL supplies: $message"
  incr failures
}

if {$failures} {
  utl::error FLW 10 "$failures flow checks failed"
}
puts "Flow checks passed"
