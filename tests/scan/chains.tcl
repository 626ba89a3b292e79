# Netlist of the placed design and its scan chains, traced from scan_in to scan_out
set database $::env(SCAN_DATABASE)
set work $::env(SCAN_WORK)

read_db $database
set block [ord::get_db_block]
write_verilog $work/5_place.v

# Loads of a net on the scan path: the SI pins and scan_out ports reached through
# buffers and inverters, each with the number of inverters passed
proc scan_loads {net inversions} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend loads [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend loads [list flop $inst $inversions]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set step [string match INV* $master]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[scan_loads [$output getNet] [expr {$inversions + $step}]]
        }
      }
    }
  }
  return $loads
}

# Each line: chain, flops, inverting stages (the QN of every flop and any inverter)
set ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
set out [open $work/chains_traced.txt w]
puts $out "ports $ports"
for {set chain 0} {$chain < $ports} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops 0
  set inversions 0
  set end ""
  while {$end eq "" && $net ne "NULL"} {
    set loads [scan_loads $net 0]
    if {[llength $loads] != 1} {
      set end "fans out to [llength $loads] scan loads after $flops flops"
      break
    }
    lassign [lindex $loads 0] kind target passed
    incr inversions $passed
    if {$kind eq "port"} {
      set end $target
    } else {
      incr flops
      incr inversions
      set net [[$target findITerm QN] getNet]
    }
  }
  puts $out "chain $chain $flops $inversions $end"
}
close $out
