# Shift-mode hold step of the post-route ECO, sourced by eco.tcl with
# ECO_STEP=shift
#
# The repair step times the func constraints only. In shift, one test clock
# drives all five trees, so paths between trees of different latency, such
# as a synchronizer's first stage fed from another domain's register, meet a
# hold check that func does not make. Run f8 left one such endpoint at FF,
# -0.4 ps at sign-off (u_input_fifo.u_write_pointer_sync.first_stage[3] D,
# fed from the clk_hdmi tree). This session loads the fast corner alone and
# the shift constraints as sign-off reads them, on the repair step's result,
# and repairs hold where the worst endpoint is under 5 ps.
#
# Parasitics: the routed database's SPEF. Nets that the repair step added
# have none here and are timed with their pin loads only, which makes their
# data earlier, so their hold slack reads low rather than high.
set status_file [open $result_dir/9_eco_status.txt]
set status [string trim [read $status_file]]
close $status_file
if {[regexp {^placed: (.*)$} $status -> repaired]} {
  set input $result_dir/9_eco_placed.odb
} elseif {[string match "not needed*" $status]} {
  set input $result_dir/8_route.odb
  set repaired ""
} else {
  utl::error FLW 42 "ECO shift: the repair step's status is '$status'"
}

read_db $input
read_corner_views fast
set ::clock_tree_built 1
read_constraints constraints/shift.sdc
set_flow_dont_use
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
read_spef $result_dir/8_route.spef

proc shift_hold_line {} {
  set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [get_property $path slack]}]
  }
  set worst [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]
  return [list $worst [format "fast shift hold WNS %8.1f ps TNS %10.1f ps failing %6d" $worst $total [llength $paths]]]
}

set report [open $result_dir/9_eco_shift_timing.txt w]
lassign [shift_hold_line] worst line
puts $report "before: $line"
report_checks -path_delay min -format full_clock_expanded -fields {slew cap input_pins} -digits 1 > $result_dir/9_eco_shift_worst_before.txt
# Endpoints within the repair margin, for the run record
set endpoints [open $result_dir/9_eco_shift_endpoints.txt w]
foreach path [find_timing_paths -path_delay min -slack_max 10 -group_path_count 1000 -endpoint_path_count 1] {
  puts $endpoints [format "%8.1f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
close $endpoints

if {$worst >= 5.0} {
  close $report
  puts [read [open $result_dir/9_eco_shift_timing.txt]]
  puts "ECO shift: not needed, worst hold at FF in shift $worst ps"
  exit 0
}

set before [cell_masters]
global_route -start_incremental
# Setup in shift has a 5 ns period and does not bind. Func setup is not
# loaded in this session: the buffers go onto shift-mode hold paths, which
# in func are crossings into synchronizers or scan paths with scan_en low.
unset_dont_use [get_lib_cells {*/HB1xp67* */HB2xp67* */HB3xp67* */HB4xp67*}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 2
set_flow_dont_use
set changed [place_changes $before]
write_touched $changed
global_route -end_incremental
global_connect

lassign [shift_hold_line] worst line
puts $report "after:  $line (placement, parasitics of changed nets from pin loads)"
puts $report "cells:  [llength $changed] new or resized"
close $report
puts [read [open $result_dir/9_eco_shift_timing.txt]]

file delete -force $result_dir/9_eco.odb $result_dir/9_eco.spef
write_db $result_dir/9_eco_placed.odb
set shift_text "shift-mode hold at FF [llength $changed] cells"
write_status [expr {$repaired eq "" ? "placed: $shift_text" : "placed: $repaired; $shift_text"}]
