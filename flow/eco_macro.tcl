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
# kept, and a second round may add one more. A stage keeps the slew at its
# load under 50 ps, or under its own slew before the change where that was
# higher. Only masters change, never connections, so the routed SPEF stays
# valid for every net, with the new pin capacitances from the Liberty.
#
# Reads the leaf step's database (the routed one with its resizes) and
# writes 9_eco_macro.odb, 9_eco_macro.txt (each pin's lead before and after,
# and the changes) and 9_eco_macro_changed.txt (the instances that this step
# and the leaf step resized, for the repair step to legalise).
set macro_aim 35.0
set macro_window 3.5
set slew_limit 50.0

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
    array unset children
    array unset sinks
    array unset gated
    walk_tree [domain_root_net $domain] children sinks gated [list $divider]
    set total 0.0
    set count 0
    foreach net [array names sinks] {
      foreach iterm $sinks($net) {
        if {[is_macro_clock $iterm]} {
          lappend pins [list $iterm $domain]
        } else {
          set total [expr {$total + [rise_arrival $iterm]}]
          incr count
        }
      }
    }
    if {!$count} {
      utl::error FLW 44 "ECO macro: no register leaves found in $domain"
    }
    dict set means $domain [expr {$total / $count}]
  }
  if {[llength $pins] == 0} {
    utl::error FLW 45 "ECO macro: no macro clock pins found on the trees"
  }
  return [list $means [lsort -index 1 $pins]]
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

set changed {}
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
    for {set round 0} {$round < 2 && abs($lead - $macro_aim) > $macro_window} {incr round} {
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
  puts $report [format "%-8s register mean %.1f ps (before %.1f), leads %.1f to %.1f ps" $domain $mean \
    [dict get $first_means $domain] [lindex $leads 0] [lindex $leads end]]
}
puts $report "resized: [dict size $changed] buffers"
close $report
puts [read [open $result_dir/9_eco_macro.txt]]

# The leaf step's resized cells are passed on with these.
set file [open $result_dir/9_eco_leaves_changed.txt]
foreach name [split [string trim [read $file]] \n] {
  if {$name ne ""} {
    dict set changed $name 1
  }
}
close $file
set file [open $result_dir/9_eco_macro_changed.txt w]
foreach name [dict keys $changed] {
  puts $file $name
}
close $file
write_db $result_dir/9_eco_macro.odb
