# Shift-mode hold at the fast corner, worst slack by scan chain (SHIFT_DB,
# SHIFT_SPEF and SHIFT_CHAINS, by default the final database, the ECO
# parasitics and the placement's chain list)
set flow_dir [file dirname [info script]]
source [file join $flow_dir platform.tcl]
source [file join $flow_dir corners.tcl]

set result_dir $::env(RESULT_DIR)
set database [expr {[info exists ::env(SHIFT_DB)] ? $::env(SHIFT_DB) : "$result_dir/final.odb"}]
set spef [expr {[info exists ::env(SHIFT_SPEF)] ? $::env(SHIFT_SPEF) : "$result_dir/9_eco.spef"}]
set chain_file [expr {[info exists ::env(SHIFT_CHAINS)] ? $::env(SHIFT_CHAINS) : "$result_dir/5_place_chains.txt"}]
set chain_count 20

set report [open $result_dir/shift_hold.txt w]
proc out {line} {
  global report
  puts $line
  puts $report $line
}
proc give_up {message} {
  global report
  out "FAIL $message"
  close $report
  utl::error FLW 70 $message
}

foreach path [list $database $spef $chain_file] {
  if {![file isfile $path]} {
    give_up "$path not found"
  }
}

# Chain membership
set failures 0
set members_of {}
set root_of {}
set chains [open $chain_file]
while {[gets $chains line] >= 0} {
  if {[catch {lassign $line keyword chain root length} members] || $keyword ne "chain"
      || ![string is integer -strict $chain] || ![string is integer -strict $length] || $length != [llength $members]} {
    close $chains
    give_up "$chain_file: unreadable line '[string range $line 0 60]'"
  }
  dict set members_of $chain $members
  dict set root_of $chain $root
}
close $chains

# Fast corner only, with the routed parasitics
read_db $database
read_corner_views fast
set ::clock_tree_built 1
read_constraints constraints/shift.sdc
read_spef $spef

# Every loaded net must carry its extracted parasitics. Unread inputs and
# unused macro outputs drive no load and are left out.
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::teeStringEnd]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  give_up "no parasitic annotation summary from $spef"
}
set unannotated 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  if {[string first / $name] < 0} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set loads 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        incr loads [$iterm isInputSignal]
      }
    }
  } else {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}]
  }
  if {$loads} {
    incr unannotated
  }
}

# Each chain's worst hold slack over its SI pins and its scan_out port. An
# endpoint without a hold check counts as untimed and fails.
proc hold_slack {pin} {
  set slack [get_property $pin slack_min]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return ""
  }
  return $slack
}

# OpenSTA passes no clock through an ICG whose test enable is held at 1, so
# with scan_en held the gated registers have no clock. We count them, then
# release scan_en so that their shift paths are timed too. The SI paths
# themselves do not depend on its value.
set hidden 0
dict for {chain members} $members_of {
  foreach name $members {
    set pin [get_pins -quiet "$name/SI"]
    if {$pin ne "" && [hold_slack $pin] eq ""} {
      incr hidden
    }
  }
}
unset_case_analysis [get_ports scan_en]

out "Shift-mode hold at the fast corner by scan chain (ps)"
out "Database $database, parasitics $spef, chains $chain_file"
out "With scan_en held as in constraints/shift.sdc, $hidden SI pins have no clock, so it is released for this table"
if {$unannotated} {
  out "FAIL $unannotated loaded nets carry no parasitics"
  incr failures
}
out [format "%5s %-9s %6s %8s %8s %8s %7s  %s" chain tree flops "SI worst" scan_out negative untimed "worst SI pin"]
set design_worst ""
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![dict exists $members_of $chain]} {
    out [format "%5d FAIL chain not in %s" $chain $chain_file]
    incr failures
    continue
  }
  set worst ""
  set worst_pin "-"
  set negative 0
  set untimed 0
  set missing 0
  foreach name [dict get $members_of $chain] {
    set pin [get_pins -quiet "$name/SI"]
    if {$pin eq ""} {
      incr missing
      continue
    }
    set slack [hold_slack $pin]
    if {$slack eq ""} {
      incr untimed
      continue
    }
    if {$slack < 0} {
      incr negative
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin [get_full_name $pin]
    }
  }

  set port [get_ports -quiet "scan_out\[$chain\]"]
  set port_slack [expr {$port eq "" ? "" : [hold_slack $port]}]
  if {$port_slack eq ""} {
    incr untimed
  } elseif {$port_slack < 0} {
    incr negative
  }

  set verdict ""
  if {$missing} {
    set verdict "FAIL $missing flops not in the database"
  } elseif {$untimed} {
    set verdict "FAIL $untimed endpoints untimed"
  } elseif {$negative} {
    set verdict FAIL
  }
  if {$verdict ne ""} {
    incr failures
  }
  out [format "%5d %-9s %6d %8s %8s %8d %7d  %s %s" $chain [dict get $root_of $chain] [llength [dict get $members_of $chain]] \
    [expr {$worst eq "" ? "-" : [format %.1f $worst]}] [expr {$port_slack eq "" ? "-" : [format %.1f $port_slack]}] \
    $negative $untimed $worst_pin $verdict]
  foreach slack [list $worst $port_slack] {
    if {$slack ne "" && ($design_worst eq "" || $slack < $design_worst)} {
      set design_worst $slack
    }
  }
}
foreach chain [dict keys $members_of] {
  if {$chain < 0 || $chain >= $chain_count} {
    out "FAIL chain $chain in $chain_file is outside 0 to [expr {$chain_count - 1}]"
    incr failures
  }
}

if {$failures} {
  out "FAIL $failures chains or inputs fail shift-mode hold"
  close $report
  utl::error FLW 71 "shift-mode hold fails on $failures chains or inputs"
}
out [format "PASS worst shift-mode hold slack %.1f ps" $design_worst]
close $report
