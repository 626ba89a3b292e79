# LOESS-H2S conversion core: the specification's limits for level loess_h2s
kind = "block"
kit = "asap7"

# planned size is about 48,000 placed cells; this is a ceiling at twice that
cells = 96000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 2.5, fakeregfile_128x64 = 1.0, fakeram7_256x32 = 1.0, fakeregfile_32x46 = 1.0 }

# Clocks, functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.888889
uncertainty_ns = [0.008, 0.026667]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 1.777778
uncertainty_ns = [0.008, 0.053333]

[[timing.clock]]
name = "clk_hdmi"
modes = ["func"]
period_ns = 1.683502
uncertainty_ns = [0.008, 0.050505]

[[timing.clock]]
name = "clk_sdi"
modes = ["func"]
period_ns = 3.367003
uncertainty_ns = [0.008, 0.10101]

[[timing.clock]]
name = "clk_pass"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.03]

# Scan shift: one 200 MHz test clock on all five trees
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# Ports, functional mode
[[timing.port]]
name = ["hdmi_*"]
modes = ["func"]
input_ns = [0.06, 0.67]

[[timing.port]]
name = ["sdi*"]
modes = ["func"]
output_ns = [-0.1, 1.68]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

[[timing.port]]
name = ["pass_*"]
modes = ["func"]
input_ns = [0.03, 0.5]
output_ns = [-0.03, 0.5]

# Scan ports in functional mode, where no tester is attached
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Ports, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drive and load at every port, in both modes
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Sustained input rate of the workload run: 2.25 Gpixel/s at two pixels per
# clk_core cycle; 2.249 allows for a period of 0.889 ns at 1 ps resolution
[[goal]]
figure = "bench_gpixels_per_s"
min = 2.249

# Outline fixed at RTL freeze: the frozen netlist's 6,920.3 um2 of cells and
# 19,228.6 um2 of macros at 53% utilization and 1.6:1 give a core of
# 280.962 x 175.5 um and a die of 283.122 x 177.66 um (specification,
# Floorplan, Outline)
[[goal]]
figure = "die_area_um2"
max = 50300
