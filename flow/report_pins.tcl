# Pin map of a placed database by port group (PINS_DB, default the final database)
set result_dir $::env(RESULT_DIR)
set database [expr {[info exists ::env(PINS_DB)] ? $::env(PINS_DB) : "$result_dir/final.odb"}]
set_thread_count 4

file delete -force $result_dir/pins.txt
if {![file isfile $database]} {
  utl::error FLW 80 "$database not found"
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

set report [open $result_dir/pins.txt w]
proc out {line} {
  global report
  puts $line
  puts $report $line
}

# Side, layers and centre range of the pins whose names match the patterns
proc report_group {label patterns} {
  global block dbu die
  set sides {}
  set layers {}
  set xs {}
  set ys {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} continue
    incr count
    set box [$bterm getBBox]
    set distances [list \
      west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
      south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    dict incr sides [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    foreach pin [$bterm getBPins] {
      foreach pin_box [$pin getBoxes] {
        dict incr layers [[$pin_box getTechLayer] getName]
      }
    }
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  if {$count == 0} {
    utl::error FLW 81 "no port matches $patterns"
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  out [format "%-16s %4d  %-16s %-8s x %8.3f to %8.3f  y %8.3f to %8.3f" $label $count \
    [join [dict keys $sides] ,] [join [dict keys $layers] ,] \
    [lindex $xs 0] [lindex $xs end] [lindex $ys 0] [lindex $ys end]]
}

out "Pins of [$block getName] in $database (um, pin centres)"
out [format "Die %.3f x %.3f" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]
out [format "%-16s %4s  %-16s %-8s %s" group pins side layers range]

# Port groups
report_group hdmi {hdmi_*}
report_group sdi {sdi*}
report_group cfg {cfg_*}
report_group pass_in {pass_in*}
report_group pass_out {pass_out*}
report_group scan {scan_*}
report_group clocks {clk_core clk_hdmi clk_sdi clk_pass}
report_group resets {rst_*}

# Buses and single pins
set names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  regsub {\[[0-9]+\]$} [$bterm getName] {} base
  dict set names $base 1
}
out ""
foreach base [lsort -dictionary [dict keys $names]] {
  report_group $base [list $base "$base\\\[*\\\]"]
}

# Supply pins
out ""
foreach net_name {VDD VSS} {
  set shapes {}
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach pin_box [$pin getBoxes] {
        set layer [[$pin_box getTechLayer] getName]
        if {[$pin_box getDX] > [$pin_box getDY]} {
          set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
          set shape [format "%s horizontal, %.3f wide, x %.3f to %.3f" $layer [expr {[$pin_box getDY] / $dbu}] \
            [expr {[$pin_box xMin] / $dbu}] [expr {[$pin_box xMax] / $dbu}]]
        } else {
          set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
          set shape [format "%s vertical, %.3f wide, y %.3f to %.3f" $layer [expr {[$pin_box getDX] / $dbu}] \
            [expr {[$pin_box yMin] / $dbu}] [expr {[$pin_box yMax] / $dbu}]]
        }
        dict lappend shapes $shape $centre
      }
    }
  }
  if {[dict size $shapes] == 0} {
    utl::error FLW 82 "$net_name has no pin shapes"
  }
  dict for {shape centres} $shapes {
    set centres [lsort -real $centres]
    out [format "%-4s %2d shapes, %s, centres %s" $net_name [llength $centres] $shape \
      [join [lmap centre $centres {format %.3f $centre}] " "]]
  }
}
close $report
