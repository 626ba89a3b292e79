# Power grid: M1/M2 rails, M5/M6 straps, M8/M9 mesh, macro grids on M5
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
# M7 carries signals, so the mesh reaches down through via stacks alone. M6
# and M8 both run east-west, so the stacks land on the M5 straps. VDD and VSS
# straps alternate at half the pitch, and each M8 or M9 strap is centred on
# an M6 or M5 strap of its own net, so that no landing pad of a stack meets
# a strap of the other net. The M6 straps join the M5 straps through the
# stacks' pads under the M8 straps and in the macro grids: pdngen leaves out
# a stack wherever a plain M5-M6 via already stands. The via arrays above M6
# need explicit cut pitches to meet the spacing rules.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 10.8 -offset 5.257
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 21.6 -offset 4.96
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# The macros' supply pins run on M4. Each macro gets M5 straps of its own,
# which reach the M8 mesh through via stacks. The M8 pitch of 10.8 um puts
# straps of both nets over the smallest macro, 16.8 um high.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macros -halo {2 2 2 2}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.34 0.08}

pdngen

# M8 and M9 have no resistance in the platform, which stops drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1

# Every supply pin on its net, and each net in one piece
check_supplies

write_db $result_dir/4_pdn.odb
