# Port budgets of the functional interfaces, shared by the func and flow
# constraints. Every delay counts from the mean clock arrival at the
# registers of its domain (ps).
source /opt/signoff/sdc.tcl

# HDMI receiver, west
set hdmi_clock [at_mean_arrival clk_hdmi]
set hdmi_inputs [get_ports {hdmi_pixel* hdmi_de hdmi_hsync hdmi_vsync hdmi_pkt_*}]
set_input_delay {*}$hdmi_clock -max 670 $hdmi_inputs
set_input_delay {*}$hdmi_clock -min 60 $hdmi_inputs

# SDI serializers, east
set sdi_clock [at_mean_arrival clk_sdi]
set sdi_outputs [get_ports {sdi0_data* sdi1_data* sdi2_data* sdi3_data*}]
set_output_delay {*}$sdi_clock -max 1680 $sdi_outputs
set_output_delay {*}$sdi_clock -min -100 $sdi_outputs

# AXI4-Lite, south
set cfg_clock [at_mean_arrival clk_cfg]
set cfg_inputs [get_ports {cfg_awvalid cfg_awaddr* cfg_awprot* cfg_wvalid cfg_wdata* cfg_wstrb* cfg_bready cfg_arvalid cfg_araddr* cfg_arprot* cfg_rready}]
set cfg_outputs [get_ports {cfg_awready cfg_wready cfg_bvalid cfg_bresp* cfg_arready cfg_rvalid cfg_rdata* cfg_rresp* cfg_irq}]
set_input_delay {*}$cfg_clock -max 800 $cfg_inputs
set_input_delay {*}$cfg_clock -min 0 $cfg_inputs
set_output_delay {*}$cfg_clock -max 800 $cfg_outputs
set_output_delay {*}$cfg_clock -min 0 $cfg_outputs

# Frame synchronizer bus, south to north
set pass_clock [at_mean_arrival clk_pass]
set_input_delay {*}$pass_clock -max 500 [get_ports pass_in*]
set_input_delay {*}$pass_clock -min 30 [get_ports pass_in*]
set_output_delay {*}$pass_clock -max 500 [get_ports pass_out*]
set_output_delay {*}$pass_clock -min -30 [get_ports pass_out*]

# Scan ports
# No tester is attached in this mode. Each chain's ports take half the period
# of the clock tree that the chain runs in, and the two test controls that of
# clk_core.
source [file join [file dirname [info script]] scan_chains.tcl]
set test_clock [at_mean_arrival clk_core]
set_input_delay {*}$test_clock -max 444.444 [get_ports {scan_en scan_mode}]
set_input_delay {*}$test_clock -min 0 [get_ports {scan_en scan_mode}]
foreach {clock first last period} $scan_chain_clocks {
  set chain_clock [at_mean_arrival $clock]
  for {set chain $first} {$chain <= $last} {incr chain} {
    set_input_delay {*}$chain_clock -max [expr {$period / 2}] [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$chain_clock -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$chain_clock -max [expr {$period / 2}] [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_clock -min 0 [get_ports "scan_out\[$chain\]"]
  }
}
