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
