# Insertion delay and skew of each clock tree in one mode at one corner
# (CHECK_MODE func or shift, CHECK_CORNER slow or fast, CHECK_DB, and
# optionally CHECK_SPEF). Limits in ps: INSERTION_LIMIT, CFG_INSERTION_LIMIT,
# SKEW_LIMIT, and at the slow corner only SPREAD_LIMIT (register leaves of a
# domain) and LEAD_LOW to LEAD_HIGH (each macro clock pin ahead of its
# domain's register mean), as the specification's clock plan sets them at SS.
set flow_dir [file dirname [info script]]
source [file join $flow_dir platform.tcl]
source [file join $flow_dir corners.tcl]
source [file join $flow_dir clock_tree.tcl]

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 350.0}]
set cfg_insertion_limit [expr {[info exists ::env(CFG_INSERTION_LIMIT)] ? $::env(CFG_INSERTION_LIMIT) : 420.0}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 80.0}]
set spread_limit [expr {[info exists ::env(SPREAD_LIMIT)] ? $::env(SPREAD_LIMIT) : 40.0}]
set lead_low [expr {[info exists ::env(LEAD_LOW)] ? $::env(LEAD_LOW) : 30.0}]
set lead_high [expr {[info exists ::env(LEAD_HIGH)] ? $::env(LEAD_HIGH) : 40.0}]
# The spread and macro clock lead limits hold at SS. At FF a macro pin's
# clock arrives about half as early (the clock plan gives 15 to 21 ps), so
# the fast corner reports both figures unjudged.
set judge_window [expr {$corner eq "slow"}]

read_db $::env(CHECK_DB)
read_corner_views [list $corner]
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
# The shift SDC holds scan_en at 1, and OpenSTA passes no edge through a
# clock gate whose test enable is constant. Released, it leaves every gate
# open to the clock, as it is in shift.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
# Tree delays are judged at the corner's nominal delay, without the OCV
# derate of the timing checks.
unset_timing_derate
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# The divider register is the source of clk_cfg. It is clocked from the
# early tap after the clk_core root buffer, ahead of every clk_core leaf, so
# it is not a clk_core leaf and stays out of the clk_core skew.
set divider ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_clock_reset.divider* [$inst getName]] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    set divider [$inst getName]
  }
}

proc stats {values} {
  set values [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  list [lindex $values 0] [lindex $values end] [expr {$total / [llength $values]}]
}

set failures 0
set report [open $::env(RESULT_DIR)/check_clocks_${mode}_${corner}.txt w]
proc out {line} {
  global report
  puts $line
  puts $report $line
}
out "Clock trees, mode $mode, corner $corner (ps from the clock port; clk_cfg from the clk_core port)"
out "Left out of clk_core: $divider (clk_cfg divider on the early tap, the source of clk_cfg)"
out [format "%-9s %6s %6s %7s %7s %7s %7s %7s %7s  %s" domain regs macros min max mean skew ins_lim skew_lim verdict]
foreach domain {clk_core clk_cfg clk_hdmi clk_sdi clk_pass} {
  walk_tree [domain_root_net $domain] children sinks gated [list $divider]
  set registers {}
  set macros {}
  foreach net [array names sinks] {
    foreach iterm $sinks($net) {
      if {[is_macro_clock $iterm]} {
        lappend macros [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [rise_arrival $iterm]]
      } else {
        lappend registers [rise_arrival $iterm]
      }
    }
  }
  if {![llength $registers]} {
    out "FAIL $domain: no register leaves found"
    incr failures
    continue
  }
  set all [concat $registers [lmap macro $macros {lindex $macro 1}]]
  lassign [stats $all] low high mean
  set skew [expr {$high - $low}]
  set limit [expr {$domain eq "clk_cfg" ? $cfg_insertion_limit : $insertion_limit}]
  set verdict pass
  if {$high > $limit || $skew > $skew_limit} {
    set verdict FAIL
    incr failures
  }
  out [format "%-9s %6d %6d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f  %s" $domain [llength $registers] [llength $macros] \
    $low $high $mean $skew $limit $skew_limit $verdict]
  lassign [stats $registers] register_low register_high register_mean
  set means($domain) $register_mean
  set spread [expr {$register_high - $register_low}]
  set spread_verdict [expr {$judge_window ? "pass" : "not judged"}]
  if {$judge_window && $spread > $spread_limit} {
    set spread_verdict "FAIL over $spread_limit"
    incr failures
  }
  out [format "          registers: min %.1f max %.1f mean %.1f spread %.1f  %s" $register_low $register_high $register_mean $spread $spread_verdict]
  foreach macro [lsort -index 0 $macros] {
    lassign $macro name arrival
    set lead [expr {$register_mean - $arrival}]
    set lead_verdict [expr {$judge_window ? "pass" : "not judged"}]
    if {$judge_window && ($lead < $lead_low || $lead > $lead_high)} {
      set lead_verdict "FAIL outside $lead_low to $lead_high"
      incr failures
    }
    out [format "          macro %-60s %7.1f lead %6.1f  %s" $name $arrival $lead $lead_verdict]
  }
}
if {$divider ne ""} {
  set divider_pin [get_pins "$divider/CLK"]
  out [format "Divider clock pin: %.1f ps" [get_property $divider_pin arrival_max_rise]]
}
# cfg_clk port: the AXI master's clock. Its latency is read at the output
# pin that drives the port and set against the mean clk_cfg register
# arrival, to which the AXI budgets count. It is reported, not judged.
set cfg_port [[ord::get_db_block] findBTerm cfg_clk]
if {$cfg_port eq "NULL" || [set cfg_driver [net_driver [$cfg_port getNet]]] eq ""} {
  out "FAIL cfg_clk: no driver found on the port's net"
  incr failures
} elseif {[info exists means(clk_cfg)]} {
  set cfg_arrival [rise_arrival $cfg_driver]
  out [format "cfg_clk port: %.1f ps at %s/%s, %+.1f ps against the clk_cfg register mean" $cfg_arrival \
    [[$cfg_driver getInst] getName] [[$cfg_driver getMTerm] getName] [expr {$cfg_arrival - $means(clk_cfg)}]]
}
close $report
if {$failures} {
  utl::error FLW 30 "$failures clock limits missed in mode $mode at corner $corner"
}
puts "Clock trees within limits in mode $mode at corner $corner"
