# Fan-in cone of one register's D pin, cell by cell, up to registers and ports
# CONE_DB is a database, or CONE_NETLIST a synthesized netlist; CONE_REGISTER
# names the register and CONE_FILE the list written.
set flow_dir [file join [file dirname [info script]] .. .. flow]
source [file join $flow_dir platform.tcl]
if {[info exists ::env(CONE_DB)]} {
  read_db $::env(CONE_DB)
} else {
  read_views
  read_verilog $::env(CONE_NETLIST)
  link_design loess_h2s
}
set block [ord::get_db_block]
set register [$block findInst $::env(CONE_REGISTER)]
if {$register eq "NULL"} {
  utl::error FLW 60 "cone: register $::env(CONE_REGISTER) not found"
}

# Each net of the cone goes out as one line of names without spaces: the
# net, its driver and the driver's inputs. A register's or a port's net ends
# the walk.
proc net_source {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
set file [open $::env(CONE_FILE) w]
puts $file "register [$register getName] [[$register getMaster] getName] D [[[$register findITerm D] getNet] getName]"
set queue [list [[$register findITerm D] getNet]]
set seen {}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set source [net_source $net]
  if {$source eq ""} {
    set ports [lmap bterm [$net getBTerms] {$bterm getName}]
    if {[llength $ports] != 1} {
      utl::error FLW 61 "cone: net [$net getName] has no driver"
    }
    puts $file "port [$net getName] [lindex $ports 0]"
    continue
  }
  set inst [$source getInst]
  set master [$inst getMaster]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
  }
  if {[$master isSequential] || [$master isBlock]} {
    puts $file "register_output [$net getName] [$inst getName] [[$source getMTerm] getName]"
    continue
  }
  set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  puts $file "cell [$net getName] [$inst getName] [$master getName] [[$source getMTerm] getName] $loads [join $inputs]"
  foreach input $inputs {
    lappend queue [$block findNet [lindex [split $input =] 1]]
  }
}
close $file
