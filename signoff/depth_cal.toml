include = "signoff/depth_cal.limits.toml"
design = "design.json"

[files]
synth = "build/synth/depth_cal.v"
odb = "build/route/depth_cal.odb"
gds = "build/gds/depth_cal.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# Full load: the sustained lines and subframes of the workload run
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their eight chains are stitched at placement, so the RTL ties scan_out low and leaves scan_in unread"
