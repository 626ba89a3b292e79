# Macro clock lead step of the post-route ECO, sourced by eco.tcl with
# ECO_STEP=macro, ahead of the repair step
#
# The specification (Clock plan) asks every macro clock pin to lead the mean
# of its domain's register leaves by 30 to 40 ps at SS. The tree stage sets
# the leads on the placement estimate, and routing moves each of them by its
# own amount: in run c16 by -7.2 to +5.9 ps from the tree stage's check to
# the global-route estimate. This step measures the leads on the routed
# database's parasitics, as the clock check does (SS alone, func
# constraints, nominal delays), and resizes the buffers of each branch whose
# lead lies outside 31.5 to 38.5 ps.
#
# A branch's stages are the buffers from the macro pin back up the tree
# while each drives one load, and the first buffer whose input net has other
# loads: the macro branch buffer, its pads, and a feeder chain. Each stage
# tries each size; the one change that brings the pin's lead nearest 35 ps is
# kept, and a second and third round may add one more each. A stage keeps
# the slew at its load under 60 ps, or under its own slew before the change
# where that was higher. In run f18, with two rounds and 50 ps, ancillary
# queue 0's pin stayed at 49.4 ps of lead: its branch ends in a pad of
# BUFx8 next to the macro, and a BUFx4 there, the third change, brings the
# lead to 35.2 ps with 54.9 ps of slew at the pin (the macro's Liberty
# allows 227 ps). Resizes change only masters, so the routed SPEF stays valid for
# every net, with the new pin capacitances from the Liberty. A pin that the
# resizes leave late may also lose up to two stacked pads (see below); the
# step measures without them and leaves them in its database, for the
# repair step to take out.
#
# Reads the leaf step's database (the routed one with its resizes) and
# writes 9_eco_macro.odb, 9_eco_macro.txt (each pin's lead before and after,
# and the changes), 9_eco_macro_changed.txt (the instances that this step
# and the leaf step resized, for the repair step to legalise) and
# 9_eco_macro_bypass.txt (the pads to take out).
set macro_aim 35.0
set macro_window 3.5
set slew_limit 60.0

read_db $result_dir/9_eco_leaves.odb
read_corner_views slow
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_flow_dont_use
unset_timing_derate
read_spef $result_dir/8_route.spef

set block [ord::get_db_block]
set sizes {}
foreach size {2 3 4 6f 8 12f 16f} {
  if {[[ord::get_db] findMaster BUFx${size}_ASAP7_75t_SL] eq "NULL"} {
    utl::error FLW 43 "ECO macro: BUFx${size}_ASAP7_75t_SL is not in the libraries"
  }
  lappend sizes BUFx${size}_ASAP7_75t_SL
}

set divider ""
foreach inst [$block getInsts] {
  if {[string match *u_clock_reset.divider* [$inst getName]] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    set divider [$inst getName]
  }
}

# Register mean and macro pins of each domain, as the clock check takes them
proc register_means {} {
  global divider
  set means {}
  set pins {}
  foreach domain {clk_core clk_hdmi clk_sdi} {
    walk_tree [domain_root_net $domain] children sinks gated [list $divider]
    set total 0.0
    set count 0
    set earliest 1e9
    set latest -1e9
    foreach net [array names sinks] {
      foreach iterm $sinks($net) {
        if {[is_macro_clock $iterm]} {
          lappend pins [list $iterm $domain]
        } else {
          set arrival [rise_arrival $iterm]
          set total [expr {$total + $arrival}]
          set earliest [expr {min($earliest, $arrival)}]
          set latest [expr {max($latest, $arrival)}]
          incr count
        }
      }
    }
    if {!$count} {
      utl::error FLW 44 "ECO macro: no register leaves found in $domain"
    }
    dict set means $domain [expr {$total / $count}]
    set ::register_spread($domain) [expr {$latest - $earliest}]
  }
  if {[llength $pins] == 0} {
    utl::error FLW 45 "ECO macro: no macro clock pins found on the trees"
  }
  # By domain and then by pin name: the arrays are keyed by object handles,
  # whose order changes from one session to the next, and in run f11 two
  # sessions on one database took the pins in different orders.
  set pins [lsort -index 1 [lsort -command compare_pins $pins]]
  return [list $means $pins]
}

proc compare_pins {a b} {
  string compare [pin_name [lindex $a 0]] [pin_name [lindex $b 0]]
}

proc input_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# The buffers that serve this branch alone, from the pin upwards
proc branch_stages {iterm} {
  set stages {}
  set net [$iterm getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || ![regexp {^clk(macro|pad)} [$inst getName]]} break
    lappend stages $inst
    set net [[$inst findITerm A] getNet]
    if {[input_loads $net] > 1} break
  }
  return $stages
}

# The highest slew at the loads of a stage's output
proc load_slew {inst} {
  set slew 0.0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set value [get_property [iterm_pin $iterm] slew_max_rise]
      set slew [expr {max($slew, $value)}]
    }
  }
  return $slew
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Half-perimeter of a net's pins, in um
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / 1000.0}
}

# A pad that may be taken out of a branch: a clkpad buffer whose input net
# feeds it alone and whose input and output nets both span at most 3 um, so
# that the pads stacked beside each other qualify and a pad at the end of a
# long wire does not.
proc bypass_candidate {inst} {
  if {![string match clkpad* [$inst getName]]} {
    return 0
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  expr {[input_loads $input] == 1 && [input_loads $output] == 1 && [net_span $input] <= 3.0 && [net_span $output] <= 3.0}
}

# The pad's stage delay at SS: from its input to the load that it drives
proc stage_delay {inst} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      return [expr {[rise_arrival $iterm] - [rise_arrival [$inst findITerm A]]}]
    }
  }
  return 0.0
}

# Takes the pad out of the timer's netlist: its load moves to the pad's input
# net, and the pad hangs free. The two nets lose their extracted parasitics,
# over at most 3 um each. undo_bypass puts it back before the database is
# written; the repair step takes the pad out of the database, inside its
# incremental global route, which then routes the joined net.
proc bypass {inst} {
  set output [[$inst findITerm Y] getNet]
  foreach iterm [move_loads $inst] {
    set ::bypassed([$inst getName]) [list $iterm $output]
  }
  [$inst findITerm A] disconnect
}

proc undo_bypass {inst} {
  lassign $::bypassed([$inst getName]) iterm output
  set input [$iterm getNet]
  $iterm disconnect
  $iterm connect $output
  [$inst findITerm A] connect $input
}

# Up to three rounds of resizes on a branch's stages: each round keeps the one
# change that brings the pin's lead nearest the aim. Returns the new lead.
proc resize_rounds {iterm mean lead stages} {
  global sizes slew_limit macro_aim macro_window changes changed
  for {set round 0} {$round < 3 && abs($lead - $macro_aim) > $macro_window} {incr round} {
    set best ""
    set best_error [expr {abs($lead - $macro_aim)}]
    foreach inst $stages {
      set original [[$inst getMaster] getName]
      set original_slew [load_slew $inst]
      foreach size $sizes {
        if {$size eq $original} continue
        replace_cell [$inst getName] $size
        set trial [expr {$mean - [rise_arrival $iterm]}]
        set slew [load_slew $inst]
        replace_cell [$inst getName] $original
        if {$slew > max($slew_limit, $original_slew)} continue
        if {abs($trial - $macro_aim) < $best_error - 0.5} {
          set best [list $inst $size $trial]
          set best_error [expr {abs($trial - $macro_aim)}]
        }
      }
    }
    if {$best eq ""} break
    lassign $best inst size trial
    lappend changes "[$inst getName] [[$inst getMaster] getName] -> $size"
    replace_cell [$inst getName] $size
    set lead [expr {$mean - [rise_arrival $iterm]}]
    dict set changed [$inst getName] 1
  }
  return $lead
}

set changed {}
set bypasses {}
array set bypassed {}
set report [open $result_dir/9_eco_macro.txt w]
puts $report [format "Macro clock leads at SS on the routed parasitics, aim %.1f ps, window %.1f to %.1f ps" \
  $macro_aim [expr {$macro_aim - $macro_window}] [expr {$macro_aim + $macro_window}]]
lassign [register_means] first_means pins
# Larger inputs load the taps and move the registers' mean, so a second pass
# measures the means again and corrects what the first left outside.
for {set pass 1} {$pass <= 2} {incr pass} {
  lassign [register_means] means pins
  puts $report "Pass $pass, register means: [join [lmap {domain mean} $means {format "%s %.1f ps" $domain $mean}] {, }]"
  foreach entry $pins {
    lassign $entry iterm domain
    set mean [dict get $means $domain]
    set before [expr {$mean - [rise_arrival $iterm]}]
    set lead $before
    set stages [branch_stages $iterm]
    set changes {}
    set lead [resize_rounds $iterm $mean $lead $stages]
    # A pin still late after the resizes loses a stacked pad, at most two:
    # routing made some padded branches 8 to 15 ps later than the tree
    # stage's estimate (run f11: four pins at 21.9 to 28.4 ps after the
    # resizes, each behind a stack of pads of about 14 ps each). The pad
    # whose delay brings the pin's clock lead nearest the aim goes, if that
    # leaves it under the aim plus 10 ps, and up to three more rounds of resizes follow
    # on the shorter branch. Where the pin then ends no nearer the aim, the
    # pad and the branch's sizes are put back.
    for {set taken 0} {$taken < 2 && $lead < $macro_aim - $macro_window} {incr taken} {
      set best ""
      set best_error 1e9
      foreach inst $stages {
        if {![bypass_candidate $inst]} continue
        set estimate [expr {$lead + [stage_delay $inst]}]
        if {$estimate <= $macro_aim + 10.0 && abs($estimate - $macro_aim) < $best_error} {
          set best $inst
          set best_error [expr {abs($estimate - $macro_aim)}]
        }
      }
      if {$best eq ""} break
      set saved [list $changes $changed [lmap inst $stages {[$inst getMaster] getName}] $stages $lead]
      bypass $best
      dict unset changed [$best getName]
      lappend changes "[$best getName] taken out"
      set stages [branch_stages $iterm]
      set lead [resize_rounds $iterm $mean [expr {$mean - [rise_arrival $iterm]}] $stages]
      lassign $saved saved_changes saved_changed saved_masters saved_stages saved_lead
      if {abs($lead - $macro_aim) >= abs($saved_lead - $macro_aim) - 0.5} {
        foreach inst $saved_stages master $saved_masters {
          if {[[$inst getMaster] getName] ne $master} {
            replace_cell [$inst getName] $master
          }
        }
        undo_bypass $best
        lassign $saved changes changed
        set stages $saved_stages
        set lead [expr {$mean - [rise_arrival $iterm]}]
        break
      }
      lappend bypasses [$best getName]
    }
    if {$pass == 1 || [llength $changes]} {
      puts $report [format "%-62s %-8s stages %d lead %6.1f -> %6.1f  %s" [pin_name $iterm] $domain \
        [llength $stages] $before $lead [join $changes "; "]]
    }
  }
}

# Register means again after the changes, which load the taps differently
lassign [register_means] means pins
foreach domain {clk_core clk_hdmi clk_sdi} {
  set mean [dict get $means $domain]
  set leads {}
  foreach entry $pins {
    lassign $entry iterm entry_domain
    if {$entry_domain eq $domain} {
      lappend leads [expr {$mean - [rise_arrival $iterm]}]
    }
  }
  set leads [lsort -real $leads]
  puts $report [format "%-8s register mean %.1f ps (before %.1f), spread %.1f ps, leads %.1f to %.1f ps" $domain $mean \
    [dict get $first_means $domain] $register_spread($domain) [lindex $leads 0] [lindex $leads end]]
}
puts $report "resized: [dict size $changed] buffers; taken out: [llength $bypasses] pads[expr {[llength $bypasses] ? " ([join $bypasses {, }])" : ""}]"
close $report
puts [read [open $result_dir/9_eco_macro.txt]]

# The delay cell and leaf steps' resized cells are passed on with these.
foreach step {delays leaves} {
  set file [open $result_dir/9_eco_${step}_changed.txt]
  foreach name [split [string trim [read $file]] \n] {
    if {$name ne ""} {
      dict set changed $name 1
    }
  }
  close $file
}
set file [open $result_dir/9_eco_macro_changed.txt w]
foreach name [dict keys $changed] {
  puts $file $name
}
close $file
# The pads go back into the netlist for the database, and the repair step
# takes them out inside its incremental global route.
foreach name $bypasses {
  undo_bypass [$block findInst $name]
}
set file [open $result_dir/9_eco_macro_bypass.txt w]
foreach name $bypasses {
  puts $file $name
}
close $file
write_db $result_dir/9_eco_macro.odb
