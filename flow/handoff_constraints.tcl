# Read-back of one mode's hand-off SDC alone on the final database
set flow_dir [file dirname [info script]]
source [file join $flow_dir platform.tcl]
source [file join $flow_dir corners.tcl]
source [file join $flow_dir handoff_timing.tcl]
set result_dir $::env(RESULT_DIR)
set handoff $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set checks $handoff/checks
set_thread_count 4

foreach path [list $handoff/loess_h2s_$mode.sdc $checks/loess_h2s_${mode}_slack_original.txt] {
  if {![file isfile $path]} {
    utl::error FLW 82 "$path not found"
  }
}
read_db $result_dir/final.odb
read_corner_views {slow typical fast}
foreach corner {slow typical fast} {
  read_spef -corner $corner $handoff/loess_h2s_$corner.spef
}
read_constraints $handoff/loess_h2s_$mode.sdc
write_slack_table $checks/loess_h2s_${mode}_slack_readback.txt

# Same rows and slacks within 0.01 ps
proc table_rows {path} {
  set rows {}
  set file [open $path]
  gets $file
  while {[gets $file line] >= 0} {
    lassign $line corner check launch capture slack
    dict set rows "$corner $check $launch $capture" $slack
  }
  close $file
  return $rows
}
set original [table_rows $checks/loess_h2s_${mode}_slack_original.txt]
set readback [table_rows $checks/loess_h2s_${mode}_slack_readback.txt]
set differences 0
foreach key [lsort -unique [concat [dict keys $original] [dict keys $readback]]] {
  foreach {name rows} [list original $original "read back" $readback] {
    if {![dict exists $rows $key]} {
      puts "FAIL $key: no path with the $name constraints"
      incr differences
    }
  }
  if {[dict exists $original $key] && [dict exists $readback $key]
      && abs([dict get $original $key] - [dict get $readback $key]) > 0.01} {
    puts "FAIL $key: [dict get $original $key] ps as signed off, [dict get $readback $key] ps read back"
    incr differences
  }
}
if {$differences} {
  utl::error FLW 83 "$differences clock pairs differ between constraints/$mode.sdc and the hand-off SDC"
}
puts "Hand-off SDC of $mode gives the slack of the sign-off constraints on [dict size $original] rows"
