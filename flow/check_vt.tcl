# SLVT share of the standard cells (VT_DB, default the final database;
# SLVT_LIMIT_PCT, default 35)
set result_dir $::env(RESULT_DIR)
set database [expr {[info exists ::env(VT_DB)] ? $::env(VT_DB) : "$result_dir/final.odb"}]
set limit_pct [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 35.0}]

set report [open $result_dir/vt_share.txt w]
proc out {line} {
  global report
  puts $line
  puts $report $line
}
proc give_up {message} {
  global report
  out "FAIL $message"
  close $report
  utl::error FLW 50 $message
}

if {![file isfile $database]} {
  give_up "$database not found"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count by threshold voltage
# Taps, fill and decap are physical only and left out. Every other cell
# must carry one of the kit's three flavour suffixes.
set flavours {L LVT R RVT SL SLVT}
foreach flavour [dict values $flavours] {
  set count($flavour) 0
  set area($flavour) 0.0
}
set unknown {}
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> suffix]} {
    lappend unknown $name
    continue
  }
  set flavour [dict get $flavours $suffix]
  incr count($flavour)
  set area($flavour) [expr {$area($flavour) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set total_count 0
set total_area 0.0
foreach flavour [dict values $flavours] {
  incr total_count $count($flavour)
  set total_area [expr {$total_area + $area($flavour)}]
}
if {$total_count == 0} {
  give_up "no standard cells in $database"
}

out "Threshold voltage of the standard cells in $database"
out "Counted: every standard cell but taps, fill and decap ($physical left out), macros apart"
out [format "%-5s %8s %7s %10s %7s" vt cells share "area um2" share]
foreach flavour [dict values $flavours] {
  out [format "%-5s %8d %6.2f%% %10.2f %6.2f%%" $flavour $count($flavour) \
    [expr {100.0 * $count($flavour) / $total_count}] $area($flavour) [expr {100.0 * $area($flavour) / $total_area}]]
}
out [format "%-5s %8d %7s %10.2f" all $total_count "" $total_area]

set failures 0
if {[llength $unknown]} {
  out "FAIL [llength $unknown] cells of no known flavour, first [lindex $unknown 0]"
  incr failures
}
set share [expr {100.0 * $count(SLVT) / $total_count}]
if {$share > $limit_pct} {
  out [format "FAIL SLVT is %.2f%% of the cells, over the %.1f%% limit" $share $limit_pct]
  incr failures
} else {
  out [format "PASS SLVT is %.2f%% of the cells, limit %.1f%%" $share $limit_pct]
}
close $report
if {$failures} {
  utl::error FLW 51 "SLVT share check failed on $database"
}
