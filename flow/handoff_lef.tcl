# Read-back of the abstract (HANDOFF_LEF) with the kit's technology LEF
set flow_dir [file dirname [info script]]
source [file join $flow_dir platform.tcl]
set lef $::env(HANDOFF_LEF)
set report_path $::env(HANDOFF_LEF_REPORT)
set report [open $report_path w]
proc out {line} {
  global report
  puts $line
  puts $report $line
}
proc give_up {message} {
  global report
  out "FAIL $message"
  close $report
  utl::error FLW 90 $message
}
if {![file isfile $lef]} {
  give_up "$lef not found"
}

utl::teeStringBegin
read_lef $platform/lef/asap7_tech_1x_201209.lef
set log [utl::teeStringEnd]
if {[regexp {\[(WARNING|ERROR)} $log]} {
  give_up "the technology LEF alone gives warnings:\n$log"
}
# Any warning or error of the reader fails the check.
utl::teeStringBegin
set status [catch {read_lef $lef} message]
set log [utl::teeStringEnd]

out "Abstract $lef read after [file tail $platform/lef/asap7_tech_1x_201209.lef]"
set failures 0
foreach line [split $log "\n"] {
  if {[regexp {\[(WARNING|ERROR)} $line]} {
    out "FAIL $line"
    incr failures
  }
}
if {$status} {
  out "FAIL read_lef stopped: $message"
  incr failures
}

set master ""
foreach lib [[ord::get_db] getLibs] {
  foreach candidate [$lib getMasters] {
    if {[$candidate getName] eq "loess_h2s"} {
      set master $candidate
    }
  }
}
if {$master eq ""} {
  give_up "no macro loess_h2s in $lef"
}

# Pins by layer and side
set width [$master getWidth]
set height [$master getHeight]
set sides {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes $box
    }
  }
  if {![llength $boxes]} {
    out "FAIL pin $name has no shape"
    incr failures
    continue
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
    dict set supplies $name [list [llength $boxes] $layers]
    continue
  }
  set box [lindex $boxes 0]
  set side inside
  if {[$box xMin] <= 0} {
    set side west
  } elseif {[$box xMax] >= $width} {
    set side east
  } elseif {[$box yMin] <= 0} {
    set side south
  } elseif {[$box yMax] >= $height} {
    set side north
  }
  dict incr sides "[[$box getTechLayer] getName] $side"
}
out [format "%-14s %6s" "layer side" pins]
foreach key [lsort [dict keys $sides]] {
  out [format "%-14s %6d" $key [dict get $sides $key]]
}

# Supply pins
foreach net {VDD VSS} {
  if {![dict exists $supplies $net]} {
    out "FAIL no $net pin"
    incr failures
  } else {
    lassign [dict get $supplies $net] count layers
    out "$net: $count shapes on $layers"
  }
}

# Obstructions
set obstructed {}
foreach box [$master getObstructions] {
  dict incr obstructed [[$box getTechLayer] getName]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {![dict exists $obstructed $layer]} {
    out "FAIL no obstruction on $layer"
    incr failures
  }
}
out "Obstructions: [lsort [dict keys $obstructed]]"

close $report
if {$failures} {
  utl::error FLW 91 "$failures problems in the abstract $lef"
}
puts "Abstract reads back without warnings"
