# Sign-off constraints, scan shift
set constraint_dir [file dirname [info script]]

# Test clock on all four clock ports
create_clock -name clk_test -period 5000 [get_ports {clk_core clk_hdmi clk_sdi clk_pass}]
set_clock_uncertainty -setup 150 [get_clocks clk_test]
set_clock_uncertainty -hold 8 [get_clocks clk_test]

# cfg_clk carries clk_test through the clock mux in this mode.
create_generated_clock -name cfg_clk -source [get_ports clk_core] -master_clock clk_test -divide_by 1 [get_ports cfg_clk]
set_clock_uncertainty -setup 150 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Shift mode
# scan_mode selects clk_core for the clk_cfg tree and bypasses the reset
# synchronizers, and scan_en selects every scan flop's scan input. The tester
# holds the four reset ports inactive while the chains shift.
set_case_analysis 1 [get_ports {scan_mode scan_en}]
set_case_analysis 1 [get_ports {rst_core_n rst_cfg_n rst_hdmi_n rst_sdi_n}]

source [file join $constraint_dir environment.sdc]

# Ports against the test clock
source /opt/signoff/sdc.tcl
set test_clock [at_mean_arrival clk_test]
set timed_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {rst_core_n rst_cfg_n rst_hdmi_n rst_sdi_n}} {
    lappend timed_inputs $port
  }
}
set timed_outputs {}
foreach port [all_outputs] {
  if {[get_full_name $port] ne "cfg_clk"} {
    lappend timed_outputs $port
  }
}
set_input_delay {*}$test_clock -max 2000 $timed_inputs
set_input_delay {*}$test_clock -min 0 $timed_inputs
set_output_delay {*}$test_clock -max 2000 $timed_outputs
set_output_delay {*}$test_clock -min 0 $timed_outputs
