# Functional clocks, shared by the func and flow constraints (ps)

# clk_core
create_clock -name clk_core -period 888.889 [get_ports clk_core]
set_clock_uncertainty -setup 26.667 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_cfg
# The divided clock is defined on the clock mux output, not on the divider
# register: a generated clock on a register output crashes the tree builder.
set cfg_clock_source [get_pins *u_cfg_clock_mux.u_mux/Y]
create_generated_clock -name clk_cfg -source [get_ports clk_core] -divide_by 2 $cfg_clock_source
set_clock_uncertainty -setup 53.333 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks clk_cfg]

# clk_cfg forwarded to the AXI master on cfg_clk
create_generated_clock -name cfg_clk -source $cfg_clock_source -master_clock clk_cfg -divide_by 1 [get_ports cfg_clk]
set_clock_uncertainty -setup 53.333 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# clk_hdmi
create_clock -name clk_hdmi -period 1683.502 [get_ports clk_hdmi]
set_clock_uncertainty -setup 50.505 [get_clocks clk_hdmi]
set_clock_uncertainty -hold 8 [get_clocks clk_hdmi]

# clk_sdi
create_clock -name clk_sdi -period 3367.003 [get_ports clk_sdi]
set_clock_uncertainty -setup 101.010 [get_clocks clk_sdi]
set_clock_uncertainty -hold 8 [get_clocks clk_sdi]

# clk_pass
create_clock -name clk_pass -period 1000 [get_ports clk_pass]
set_clock_uncertainty -setup 30 [get_clocks clk_pass]
set_clock_uncertainty -hold 8 [get_clocks clk_pass]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
