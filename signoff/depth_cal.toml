include = "signoff/depth_cal.limits.toml"
design = "design.json"

[files]
synth = "build/synth/depth_cal.v"
odb = "build/route/depth_cal.odb"
gds = "build/gds/depth_cal.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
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

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[timing.macro_pin]]
name = ["u_gain_grid/u_ram_f0/u_macro/addr0", "u_gain_grid/u_ram_f0/u_macro/addr1", "u_gain_grid/u_ram_f0/u_macro/wmask0",
        "u_gain_grid/u_ram_f1/u_macro/addr0", "u_gain_grid/u_ram_f1/u_macro/addr1", "u_gain_grid/u_ram_f1/u_macro/wmask0",
        "u_phase_grid/u_ram_f0/u_macro/addr0", "u_phase_grid/u_ram_f0/u_macro/addr1", "u_phase_grid/u_ram_f0/u_macro/wmask0",
        "u_phase_grid/u_ram_f1/u_macro/addr0", "u_phase_grid/u_ram_f1/u_macro/addr1", "u_phase_grid/u_ram_f1/u_macro/wmask0",
        "u_delay_grid/u_ram_f0/u_macro/addr0", "u_delay_grid/u_ram_f0/u_macro/addr1", "u_delay_grid/u_ram_f0/u_macro/wmask0",
        "u_delay_grid/u_ram_f1/u_macro/addr0", "u_delay_grid/u_ram_f1/u_macro/addr1", "u_delay_grid/u_ram_f1/u_macro/wmask0",
        "u_coef_interp/u_ram/u_macro/addr0", "u_coef_interp/u_ram/u_macro/addr1", "u_coef_interp/u_ram/u_macro/wmask0"]
reason = "the kit's SRAM Liberty limits the address and mask pins to a 0.04 ns transition, which no cell of the kit drives at the slow corner; the flow reads a copy without that limit, and the SDC's 0.75 ns design limit holds these pins"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where scan chain 7 passes from its clk_temp flops to clk flops"
