# Floorplan, macros, pins and taps
source [file join [file dirname [info script]] platform.tcl]
set result_dir $::env(RESULT_DIR)
set_thread_count 8

read_views
read_verilog $result_dir/1_synth.v
link_design loess_h2s
read_constraints constraints/flow.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc snap {value pitch {rounding round}} {
  expr {[tcl::mathfunc::$rounding [expr {$value / $pitch + 1e-9}]] * $pitch}
}

# Outline, fixed at RTL freeze
# The netlist at freeze has 6,920.3 um2 of cells, its flops counted at the
# size of the scan twin that replaces them after this stage, and 19,228.6 um2
# of macros. At 53% utilization and 1.6 wide to 1 high, that is a core of
# 280.962 x 175.5 um (a whole number of sites and rows) inside a die of
# 283.122 x 177.66 um. The utilization is measured again here, so that a
# netlist that drifts from the frozen one is seen.
set site_width 0.054
set row_height 0.27
set core_width 280.962
set core_height 175.5
set scan_flop_width [[[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] getWidth]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [$master getWidth]
  if {[string match DFFHQNx1_* [$master getName]]} {
    set width $scan_flop_width
  }
  set area [expr {double($width) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_width / $core_height}]
if {abs($utilization - 53.0) > 1.0} {
  utl::warn FLW 2 [format "the netlist fills %.1f%% of the frozen core, not 53%%" $utilization]
}

# The line-buffer row is six facing pairs, a 10 um channel inside a pair and
# 1 um between pairs, with 2 um of halo at each end.
set bank_width 16.72
set bank_height 84.0
set channel 10.0
set pair_width [expr {2 * $bank_width + $channel}]
set pair_step [expr {$pair_width + 1.0}]
set row_width [expr {6 * $pair_width + 5 * 1.0}]
set margin [expr {4 * $row_height}]
set core_x0 [snap $margin $site_width]
set core_y0 $margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl
puts [format "Outline: core %.3f x %.3f um, die %.3f x %.3f um, cells %.1f um2 (scan flops counted), macros %.1f um2, utilization %.1f%%" \
  $core_width $core_height [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}] $cell_area $macro_area $utilization]

# Macros by master, in name order
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
proc place {name x y orient} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# Line-buffer row
# Banks go in stream order, three to a sub-image. The left macro of a pair is
# turned R180 and the right one mirrored MX, so both face the channel with
# read data on its north half. The row is centred, which puts the pass-through
# corridor over the back-to-back macros of pairs 3 and 4 at the die's centre.
set banks [macros_of fakeram_256x128]
set row_x [snap [expr {$core_x0 + ($core_width - $row_width) / 2}] $site_width]
set row_y [snap [expr {$core_y0 + ($core_height - $bank_height) / 2}] $row_height]
set channels {}
for {set slot 0} {$slot < 12} {incr slot} {
  set pair_x [expr {$row_x + ($slot / 2) * $pair_step}]
  if {$slot % 2 == 0} {
    place [lindex $banks $slot] $pair_x $row_y R180
    lappend channels [list [expr {$pair_x + $bank_width}] $row_y [expr {$pair_x + $bank_width + $channel}] [expr {$row_y + $bank_height}]]
  } else {
    place [lindex $banks $slot] [expr {$pair_x + $bank_width + $channel}] $row_y MX
  }
}
set corridor_x0 [expr {$row_x + 2 * $pair_step + $bank_width + $channel}]
set corridor_x1 [expr {$row_x + 3 * $pair_step + $bank_width}]

# Channels hold wires only.
foreach box $channels {
  lassign $box x0 y0 x1 y1
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# Input FIFO, south-west
# The two halves stand back to back, the first facing the HDMI input logic
# by the west pins and the second facing the splitter.
set input_fifo [macros_of fakeregfile_128x64]
set fifo_x [snap [expr {$core_x0 + 20.0}] $site_width]
place [lindex $input_fifo 0] $fifo_x $core_y0 R0
place [lindex $input_fifo 1] [expr {$fifo_x + 8.36 + 1.0}] $core_y0 MY

# Ancillary queues, north band
# Each sits flush with the north edge at the west end of its sub-image's
# banks, facing east into its framer.
set queues [macros_of fakeram7_256x32]
set queue_y [snap [expr {$core_y1 - 42.0}] $row_height floor]
for {set link 0} {$link < 4} {incr link} {
  set queue_x [expr {$row_x + (3 * $link / 2) * $pair_step + (3 * $link % 2) * ($bank_width + $channel)}]
  place [lindex $queues $link] $queue_x $queue_y MY
}

# Output FIFOs, north-east
# Two columns of two in the corner by the SDI pins, facing west, with room
# for the FIFO logic between the columns.
set output_fifos [macros_of fakeregfile_32x46]
set column_x [list [snap [expr {$core_x1 - 6.08}] $site_width floor] [snap [expr {$core_x1 - 2 * 6.08 - 15.0}] $site_width floor]]
set level_y [list [snap [expr {$core_y1 - 16.8}] $row_height floor] [snap [expr {$core_y1 - 2 * 16.8 - 1.0}] $row_height floor]]
for {set link 0} {$link < 4} {incr link} {
  place [lindex $output_fifos $link] [lindex $column_x [expr {$link / 2}]] [lindex $level_y [expr {$link % 2}]] R0
}

# Rows and taps
# Rows shorter than 14 um would get no tap, so they are removed; that also
# empties the channels and the gaps at the row ends.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2 -row_min_width 14

# Pins by side
# West: HDMI. East: SDI. South: AXI, clocks, resets, scan and the pass-through
# input under the corridor. North: the pass-through output above it.
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}
set corridor [format "%.3f-%.3f" $corridor_x0 $corridor_x1]
set_io_pin_constraint -pin_names [port_names {hdmi_* clk_hdmi rst_hdmi_n}] -region left:*
set_io_pin_constraint -pin_names [port_names {sdi* clk_sdi rst_sdi_n}] -region right:*
set_io_pin_constraint -pin_names [port_names {cfg_* clk_core rst_core_n rst_cfg_n clk_pass scan_*}] -region bottom:*
set_io_pin_constraint -pin_names [port_names pass_in*] -region bottom:$corridor -group -order
set_io_pin_constraint -pin_names [port_names pass_out*] -region top:$corridor -group -order
# clk_core enters just west of the corridor, under the middle of its tree, so
# that its trunk is short. From the west end of the south edge, the trunk took
# about 130 ps at SS. The pin's centre goes onto an M5 track, counted from the
# track grid's own origin: a pin off the tracks has no access point in
# detailed routing (DRT-0255, 12 nm off in an earlier layout).
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_step
set clk_core_x [expr {$m5_origin + round((($corridor_x0 - 2.0) * $dbu - $m5_origin) / double($m5_step)) * $m5_step}]
place_pin -pin_name clk_core -layer M5 -location [list [expr {$clk_core_x / double($dbu)}] 0.042] -pin_size {0.024 0.084}
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 1 -min_distance_in_tracks

write_db $result_dir/2_floorplan.odb
