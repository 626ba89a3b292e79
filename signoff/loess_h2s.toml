# Sign-off configuration of loess_h2s; the specification's limits are in the included file
include = "signoff/loess_h2s.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/pd/1_synth.v"
odb = "build/pd/final.odb"
gds = "build/pd/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Memories
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are swapped in and stitched after placement; the RTL ties scan_out low"

# Activity for power: the steady two frames of the workload run, all four links running
[power]
workload = "test=workload"
from_ns = "activity_start_ns"
to_ns = "activity_end_ns"

# Netlist structure
[[allow]]
what = "constant_output"
names = ["cfg_bresp[0]", "cfg_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so bit 0 of both responses is always 0 (LOESS-H2S interface, Ports and AXI4-Lite)"

[[allow]]
what = "unread_input"
names = ["cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]"]
reason = "the registers are 32-bit words and address bits 1:0 are ignored (LOESS-H2S interface, Registers)"

[[allow]]
what = "unread_input"
names = ["cfg_awprot", "cfg_arprot"]
reason = "the protection type is ignored, every access is served alike (LOESS-H2S interface, AXI4-Lite)"

# FIFO pointers
# Synthesis names each write pointer's Gray register after the synchronizer input it drives.
[[crossing]]
scheme = "synchroniser"
from = ["u_input_fifo.u_write_pointer_sync.data_in", "u_input_fifo.read_pointer_gray", "g_link[*].u_output_fifo.u_write_pointer_sync.data_in", "g_link[*].u_output_fifo.read_pointer_gray"]
to = ["u_input_fifo.u_write_pointer_sync.first_stage", "u_input_fifo.u_read_pointer_sync.first_stage", "g_link[*].u_output_fifo.u_write_pointer_sync.first_stage", "g_link[*].u_output_fifo.u_read_pointer_sync.first_stage"]
reason = "Gray-coded pointers of the input and output FIFOs, registered in their own clock and taken through two-flop sync_bit synchronizers (LOESS-H2S specification, Clocks and modes)"

# Frame-start flag
[[crossing]]
scheme = "synchroniser"
from = ["u_input_fifo.frame_toggle"]
to = ["u_input_fifo.u_frame_sync.first_stage"]
reason = "toggle flipped in clk_hdmi when the input FIFO accepts a frame's first beat, taken into clk_core through a two-flop sync_bit synchronizer and compared with its previous value there (LOESS-H2S specification, Start event and output phase)"

# Snapshot handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_hdmi_snapshot.request", "u_hdmi_snapshot.acknowledge", "u_sdi_snapshot.request", "u_sdi_snapshot.acknowledge"]
to = ["u_hdmi_snapshot.u_request_sync.first_stage", "u_hdmi_snapshot.u_acknowledge_sync.first_stage", "u_sdi_snapshot.u_request_sync.first_stage", "u_sdi_snapshot.u_acknowledge_sync.first_stage"]
reason = "request and acknowledge toggles of the clk_hdmi and clk_sdi snapshots into clk_cfg, each through a two-flop sync_bit synchronizer (LOESS-H2S specification, Snapshots)"

[[crossing]]
scheme = "qualified"
from = ["u_hdmi_snapshot.held_data", "u_sdi_snapshot.held_data"]
to = ["cfg_drop_count", "cfg_drop_changed", "cfg_line_total", "cfg_line_active", "cfg_frame_total", "cfg_frame_active", "cfg_line_measured", "cfg_frame_measured", "cfg_underflow_count", "cfg_underflow_changed"]
reason = "the source holds its snapshot still from the request toggle until the acknowledge returns, and clk_cfg loads it only in the cycle where the synchronized request differs from the acknowledge (LOESS-H2S specification, Snapshots)"

# Reset ports
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n", "rst_hdmi_n", "rst_sdi_n"]
to = ["u_clock_reset.u_*_reset.stages"]
reason = "asynchronous reset ports, alone or ANDed for a crossing, clear only the reset_sync flops, which release on their own clock (LOESS-H2S specification, Resets)"
