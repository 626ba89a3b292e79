# Power grid: M1/M2 rails, M5 straps, M8/M9 mesh, macro grids on M5
source [file join [file dirname [info script]] platform.tcl]
set result_dir $::env(RESULT_DIR)
set_thread_count 8

read_db $result_dir/3_scan.odb
read_timing_views

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M7 carries signals, so the mesh reaches down through via stacks alone, and
# they land on the M5 straps. There are no M6 straps: pdngen leaves out every
# stack that would pass through an M6 strap of its own net, and then drops the
# M6 straps as floating, which left the logic bands with a quarter of their
# stacks. M8 runs at half the pitch of M9 to double the stacks. The via arrays
# above M6 need explicit cut pitches to meet the spacing rules, and a stack
# has at most eight rows of cuts: across a whole 1.6 um M8 strap its M6 pad
# was 1.57 um high, where M6 may be at most 0.64 um (M6.W.2).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 5.257
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 21.6 -offset 4.96
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# The macros' supply pins run on M4, and each macro gets M5 straps of its own
# that reach the M8 mesh through via stacks. The line buffers keep the core
# pitch, which leaves the pass-through tracks. The smaller macros draw up to
# 5.8 mW on a narrow outline, so their straps are 1.08 um apart.
define_pdn_grid -name line_buffers -voltage_domains CORE -macro -cells fakeram_256x128 -halo {2 2 2 2}
add_pdn_stripe -grid line_buffers -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.0
add_pdn_connect -grid line_buffers -layers {M4 M5}
add_pdn_connect -grid line_buffers -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 8

define_pdn_grid -name small_macros -voltage_domains CORE -macro -cells {fakeram7_256x32 fakeregfile_128x64 fakeregfile_32x46} -halo {2 2 2 2}
add_pdn_stripe -grid small_macros -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.5
add_pdn_connect -grid small_macros -layers {M4 M5}
add_pdn_connect -grid small_macros -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 8

pdngen

# M8 and M9 have no resistance in the platform, which stops drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1

# Every supply pin on its net, and each net in one piece
check_supplies

write_db $result_dir/4_pdn.odb
