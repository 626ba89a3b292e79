# Asynchronous inputs and clock-domain crossings (ps)

# Resets
# The reset ports are asynchronous. Each reaches the clear pins of its
# synchronizers and, through the synchronizer of the cfg domain, the AXI
# ready and valid outputs. The bound keeps the release within about one
# clk_cfg period everywhere. There is no hold relation to an outside clock.
set reset_ports [get_ports {rst_core_n rst_cfg_n rst_hdmi_n rst_sdi_n}]
set_max_delay 2000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# clk_hdmi and clk_core
# The input FIFO's Gray pointers and reset handshakes pass through two-flop
# synchronizers. The bound is one clk_core period, so that the bits of a
# pointer arrive within one sample of each other. The clocks are asynchronous,
# so there is no hold relation.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks clk_hdmi] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_hdmi] -to [get_clocks clk_core]
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_hdmi]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_hdmi]

# clk_core and clk_sdi
# The output FIFOs' Gray pointers, bounded as above by the faster clock.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_sdi]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_sdi]
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks clk_sdi] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_sdi] -to [get_clocks clk_core]

# clk_hdmi and clk_cfg
# The raster and drop-count snapshot: data held stable in the source while
# the request and acknowledge toggles pass two-flop synchronizers. Bounded by
# the clk_hdmi period.
set_max_delay 1683.502 -ignore_clock_latency -from [get_clocks clk_hdmi] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_hdmi] -to [get_clocks clk_cfg]
set_max_delay 1683.502 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_hdmi]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_hdmi]

# clk_sdi and clk_cfg
# The underflow-count snapshot, as above, bounded by the clk_cfg period.
set_max_delay 1777.778 -ignore_clock_latency -from [get_clocks clk_sdi] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_sdi] -to [get_clocks clk_cfg]
set_max_delay 1777.778 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_sdi]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_sdi]
