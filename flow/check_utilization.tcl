# Die, core and utilization of a placed database (UTILIZATION_DB, default the
# final database; UTILIZATION_LIMIT_PCT, default 70)
set result_dir $::env(RESULT_DIR)
set database [expr {[info exists ::env(UTILIZATION_DB)] ? $::env(UTILIZATION_DB) : "$result_dir/final.odb"}]
set limit_pct [expr {[info exists ::env(UTILIZATION_LIMIT_PCT)] ? $::env(UTILIZATION_LIMIT_PCT) : 70.0}]
set start_pct 53.0

set report [open $result_dir/utilization.txt w]
proc out {line} {
  global report
  puts $line
  puts $report $line
}
proc give_up {message} {
  global report
  out "FAIL $message"
  close $report
  utl::error FLW 60 $message
}

if {![file isfile $database]} {
  give_up "$database not found"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area_um2 {rect} {
  global dbu
  expr {double([$rect dx]) * [$rect dy] / $dbu / $dbu}
}

# Areas by kind
set kinds {logic taps macros fill}
foreach kind $kinds {
  set count($kind) 0
  set area($kind) 0.0
}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[string match TAPCELL* $name]} {
    set kind taps
  } elseif {[regexp {^(FILLER|DECAP)} $name]} {
    set kind fill
  } else {
    set kind logic
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_area [area_um2 $die]
set core_area [area_um2 $core]
if {$core_area <= 0.0 || $count(logic) == 0} {
  give_up "no core area or no cells in $database"
}

# Utilization counts cells, taps and macros. Fill and decap take the gaps
# that are left, so they are reported apart.
set used [expr {$area(logic) + $area(taps) + $area(macros)}]
set utilization [expr {100.0 * $used / $core_area}]
set with_fill [expr {100.0 * ($used + $area(fill)) / $core_area}]

out "Area of $database"
out [format "die_area_um2 %.2f (%.3f x %.3f um)" $die_area [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
out [format "core_area_um2 %.2f (%.3f x %.3f um)" $core_area [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
out [format "%-8s %8s %10s %7s" kind instances "area um2" "of core"]
foreach kind $kinds {
  out [format "%-8s %8d %10.2f %6.2f%%" $kind $count($kind) $area($kind) [expr {100.0 * $area($kind) / $core_area}]]
}
out [format "utilization_pct %.2f (cells, taps and macros; %.2f%% with fill and decap)" $utilization $with_fill]
out [format "against the %.0f%% start figure: %+.2f points" $start_pct [expr {$utilization - $start_pct}]]

set failures 0
if {$unplaced} {
  out "FAIL $unplaced instances are not placed"
  incr failures
}
if {$utilization > $limit_pct} {
  out [format "FAIL utilization %.2f%% is over the %.1f%% limit" $utilization $limit_pct]
  incr failures
} else {
  out [format "PASS utilization %.2f%%, limit %.1f%%" $utilization $limit_pct]
}
close $report
if {$failures} {
  utl::error FLW 61 "utilization check failed on $database"
}
