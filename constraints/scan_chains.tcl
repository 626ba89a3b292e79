# Scan chains by clock tree: clock, first and last chain, clock period (ps).
# A chain never leaves its tree, because the five trees are built to different
# latencies and shift on one test clock.
set scan_chain_clocks {
  clk_core  0 13  888.889
  clk_cfg  14 15 1777.778
  clk_hdmi 16 16 1683.502
  clk_sdi  17 17 3367.003
  clk_pass 18 19 1000
}
