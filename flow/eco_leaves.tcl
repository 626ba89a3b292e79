# Register leaf step of the post-route ECO, sourced by eco.tcl with
# ECO_STEP=leaves, after the delay cell step and ahead of the macro lead step
#
# The specification (Clock plan) asks a domain's registers to spread over
# 40 ps at most at SS. The clk_core tree spreads over about 32 ps at the tree
# stage, and routing widens it by an amount that varies with the router's
# topology of the long upper-tree nets: in runs c16, c18 and f11, one tree
# gave 33.8, 38.2 and 49.9 ps on the global-route estimate. The tails are
# few: on run f11's estimate 1% of the clk_core registers lie under
# 278.4 ps and 1% over 310.1 ps, against a median of 290.9 ps.
#
# This step measures the register arrivals on the routed parasitics at SS
# with the func constraints and their derate, and sets a window of 34 ps
# (35.7 ps of derated time) centred between the 1st and 99th percentiles.
# The 6 ps under the limit are for the macro step after this one, whose
# resizes load the taps (1.3 ps more spread on run f11's global-route
# estimate, where a window of 36 ps left 38.5 ps at the clock check), and
# for the ECO's own route.
# The candidates are the driving buffer or clock gate of each leaf net with
# a register outside the window, and the three tree cells above it. Deepest
# first, each candidate tries each size and keeps the one that leaves the
# domain's registers least outside the window, summed over all of them. A
# change must keep the slew at the registers below it under 45 ps, or under
# what it was, and the worst setup slack of the paths from and to them at
# 10 ps, or at what it was if that was less. Only masters change, so every
# net keeps its extracted parasitics; the repair step legalises the resized
# cells and repairs the hold that they move.
#
# Reads the delay cell step's database: the routed one, with the delay cells
# that it resized. Writes 9_eco_leaves.odb, 9_eco_leaves.txt (each domain's window and each
# leaf changed) and 9_eco_leaves_changed.txt (the resized instances).
set window 34.0
set derate 1.05
set slew_limit 45.0
set setup_floor 10.0

read_db $result_dir/9_eco_delays.odb
read_corner_views slow
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_flow_dont_use
read_spef $result_dir/8_route.spef

set block [ord::get_db_block]
set db [ord::get_db]
set buffer_sizes [lmap size {4 6f 8 12f 16f 24} {set size BUFx${size}_ASAP7_75t_SL}]
set gate_sizes [lmap size {2 3 4 5 6p67DC 8DC} {set size ICGx${size}_ASAP7_75t_SL}]
foreach master [concat $buffer_sizes $gate_sizes] {
  if {[$db findMaster $master] eq "NULL"} {
    utl::error FLW 46 "ECO leaves: $master is not in the libraries"
  }
}

set divider ""
foreach inst [$block getInsts] {
  if {[string match *u_clock_reset.divider* [$inst getName]] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    set divider [$inst getName]
  }
}

# Register clock pins below a tree net, from walk_tree's arrays
proc registers_below {net} {
  global children sinks
  set found {}
  foreach iterm $sinks($net) {
    if {![is_macro_clock $iterm]} {
      lappend found $iterm
    }
  }
  foreach child $children($net) {
    lappend found {*}[registers_below $child]
  }
  return $found
}

proc sizes_for {inst} {
  global buffer_sizes gate_sizes
  expr {[string match ICG* [[$inst getMaster] getName]] ? $gate_sizes : $buffer_sizes}
}

proc arrivals {iterms} {
  lmap iterm $iterms {rise_arrival $iterm}
}

proc worst_slew {iterms} {
  set slew 0.0
  foreach iterm $iterms {
    set slew [expr {max($slew, [get_property [iterm_pin $iterm] slew_max_rise])}]
  }
  return $slew
}

# Worst setup slack of the paths launched by and captured at the registers
proc worst_setup {iterms} {
  set pins [lmap iterm $iterms {iterm_pin $iterm}]
  set cells [get_cells -of_objects $pins]
  # Each search frees the paths of the one before, so each slack is read
  # before the next search.
  set worst 1e9
  foreach option {-from -to} objects [list $pins $cells] {
    set path [lindex [find_timing_paths $option $objects -path_delay max -sort_by_slack] 0]
    if {$path ne ""} {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

proc outside {values low high} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + max(0.0, $low - $value) + max(0.0, $value - $high)}]
  }
  return $total
}

proc pin_list {values} {
  format "%.1f to %.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

set changed {}
set report [open $result_dir/9_eco_leaves.txt w]
puts $report [format "Register leaves at SS on the routed parasitics, derated, window %.1f ps (%.1f nominal)" \
  [expr {$window * $derate}] $window]
foreach domain {clk_core clk_cfg clk_hdmi clk_sdi clk_pass} {
  walk_tree [domain_root_net $domain] children sinks gated [list $divider]
  set leaves {}
  set all {}
  # By net name: the arrays are keyed by object handles, whose order changes
  # from one session to the next, and the candidates are tried in this order.
  foreach net [lsort -command compare_names [array names sinks]] {
    set registers {}
    foreach iterm $sinks($net) {
      if {![is_macro_clock $iterm]} {
        lappend registers $iterm
      }
    }
    if {[llength $registers]} {
      lappend leaves [list $net $registers]
      lappend all {*}[arrivals $registers]
    }
  }
  if {![llength $all]} {
    utl::error FLW 47 "ECO leaves: no register leaves found in $domain"
  }
  set all [lsort -real $all]
  set count [llength $all]
  set p01 [lindex $all [expr {int(0.01 * ($count - 1))}]]
  set p99 [lindex $all [expr {int(0.99 * ($count - 1))}]]
  set middle [expr {($p01 + $p99) / 2.0}]
  set low [expr {$middle - $window * $derate / 2.0}]
  set high [expr {$middle + $window * $derate / 2.0}]
  puts $report [format "%-8s registers %.1f to %.1f ps, spread %.1f; 1st and 99th percentiles %.1f and %.1f; window %.1f to %.1f ps" \
    $domain [lindex $all 0] [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}] $p01 $p99 $low $high]
  if {[lindex $all end] - [lindex $all 0] <= $window * $derate} continue
  set registers [concat {*}[lmap leaf $leaves {lindex $leaf 1}]]
  # Up to three passes: a resize moves its neighbours' arrivals too, so the
  # candidates are collected again each pass.
  for {set pass 1} {$pass <= 3} {incr pass} {
    set pass_changes 0
    # Candidates: the driver of each leaf with a register outside the window,
    # and three levels of tree cells above it, deepest first. On run f11's
    # routed database, two levels left 16 registers under one clock gate
    # 7 ps over the window (40.9 ps of nominal spread); with three, trial
    # t12 made the buffer three levels above them smaller, with less input
    # load on its 106 um net, and left 36.5 ps.
    set candidates {}
    foreach leaf $leaves {
      lassign $leaf net leaf_registers
      if {[outside [arrivals $leaf_registers] $low $high] == 0.0} continue
      set depth 0
      while {$depth < 4} {
        set driver [net_driver $net]
        if {$driver eq "" || [$net getBTerms] ne ""} break
        set inst [$driver getInst]
        if {![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} break
        if {![dict exists $candidates [$inst getName]]} {
          dict set candidates [$inst getName] [list $inst $net $depth]
        }
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set net [[$inst findITerm $input] getNet]
        incr depth
      }
    }
    set ordered [lsort -integer -index 2 [dict values $candidates]]
    foreach candidate $ordered {
      lassign $candidate inst net depth
      set before [outside [arrivals $registers] $low $high]
      if {$before == 0.0} break
      set below [registers_below $net]
      set setup_before [worst_setup $below]
      set slew_before [worst_slew $below]
      set original [[$inst getMaster] getName]
      set best ""
      set best_error $before
      foreach size [sizes_for $inst] {
        if {$size eq $original} continue
        if {[catch {replace_cell [$inst getName] $size}]} continue
        set trial [outside [arrivals $registers] $low $high]
        if {$trial < $best_error - 0.5 && [worst_slew $below] <= max($slew_limit, $slew_before)
            && [worst_setup $below] >= min($setup_floor, $setup_before)} {
          set best $size
          set best_error $trial
        }
        replace_cell [$inst getName] $original
      }
      if {$best eq ""} continue
      set under [arrivals $below]
      replace_cell [$inst getName] $best
      dict set changed [$inst getName] 1
      incr pass_changes
      puts $report [format "  pass $pass %-28s level %d above the leaf, %4d registers %s -> %s ps, setup %.1f -> %.1f ps, %s -> %s; outside %.1f -> %.1f ps" \
        [$inst getName] $depth [llength $below] [pin_list $under] [pin_list [arrivals $below]] $setup_before \
        [worst_setup $below] $original $best $before $best_error]
    }
    if {!$pass_changes} break
  }
  set after [lsort -real [concat {*}[lmap leaf $leaves {arrivals [lindex $leaf 1]}]]]
  puts $report [format "%-8s after: registers %.1f to %.1f ps, spread %.1f (%.1f nominal)" $domain [lindex $after 0] \
    [lindex $after end] [expr {[lindex $after end] - [lindex $after 0]}] [expr {([lindex $after end] - [lindex $after 0]) / $derate}]]
}
puts $report "resized: [dict size $changed] cells"
close $report
puts [read [open $result_dir/9_eco_leaves.txt]]

set file [open $result_dir/9_eco_leaves_changed.txt w]
foreach name [dict keys $changed] {
  puts $file $name
}
close $file
write_db $result_dir/9_eco_leaves.odb
