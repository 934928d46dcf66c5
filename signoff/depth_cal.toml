include = "signoff/depth_cal.limits.toml"
design = "design.json"
patience = 4                  # about 150,000 instances with taps and fill

[vars]
stage = "final"               # the database judged; -D stage=place for an early look

[files]
synth = "build/synth/depth_cal.v"
odb = "build/$stage/depth_cal.odb"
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
# feed points: both ends of every met5 strap, where the chip's met5 straps meet the block
sources.VDD = [["met5", 11.62, 1848.0], ["met5", 2789.32, 1848.0], ["met5", 11.62, 1808.0], ["met5", 2789.32, 1808.0], ["met5", 11.62, 1768.0], ["met5", 2789.32, 1768.0], ["met5", 11.62, 1728.0], ["met5", 2789.32, 1728.0], ["met5", 11.62, 1688.0], ["met5", 2789.32, 1688.0], ["met5", 11.62, 1648.0], ["met5", 2789.32, 1648.0], ["met5", 11.62, 1608.0], ["met5", 2789.32, 1608.0], ["met5", 11.62, 1568.0], ["met5", 2789.32, 1568.0], ["met5", 11.62, 1528.0], ["met5", 2789.32, 1528.0], ["met5", 11.62, 1488.0], ["met5", 2789.32, 1488.0], ["met5", 11.62, 1448.0], ["met5", 2789.32, 1448.0], ["met5", 11.62, 1408.0], ["met5", 2789.32, 1408.0], ["met5", 11.62, 1368.0], ["met5", 2789.32, 1368.0], ["met5", 11.62, 1328.0], ["met5", 2789.32, 1328.0], ["met5", 11.62, 1288.0], ["met5", 2789.32, 1288.0], ["met5", 11.62, 1248.0], ["met5", 2789.32, 1248.0], ["met5", 11.62, 1208.0], ["met5", 2789.32, 1208.0], ["met5", 11.62, 1168.0], ["met5", 2789.32, 1168.0], ["met5", 11.62, 1128.0], ["met5", 2789.32, 1128.0], ["met5", 11.62, 1088.0], ["met5", 2789.32, 1088.0], ["met5", 11.62, 1048.0], ["met5", 2789.32, 1048.0], ["met5", 11.62, 1008.0], ["met5", 2789.32, 1008.0], ["met5", 11.62, 968.0], ["met5", 2789.32, 968.0], ["met5", 11.62, 928.0], ["met5", 2789.32, 928.0], ["met5", 11.62, 888.0], ["met5", 2789.32, 888.0], ["met5", 11.62, 848.0], ["met5", 2789.32, 848.0], ["met5", 11.62, 808.0], ["met5", 2789.32, 808.0], ["met5", 11.62, 768.0], ["met5", 2789.32, 768.0], ["met5", 11.62, 728.0], ["met5", 2789.32, 728.0], ["met5", 11.62, 688.0], ["met5", 2789.32, 688.0], ["met5", 11.62, 648.0], ["met5", 2789.32, 648.0], ["met5", 11.62, 608.0], ["met5", 2789.32, 608.0], ["met5", 11.62, 568.0], ["met5", 2789.32, 568.0], ["met5", 11.62, 528.0], ["met5", 2789.32, 528.0], ["met5", 11.62, 488.0], ["met5", 2789.32, 488.0], ["met5", 11.62, 448.0], ["met5", 2789.32, 448.0], ["met5", 11.62, 408.0], ["met5", 2789.32, 408.0], ["met5", 11.62, 368.0], ["met5", 2789.32, 368.0], ["met5", 11.62, 328.0], ["met5", 2789.32, 328.0], ["met5", 11.62, 288.0], ["met5", 2789.32, 288.0], ["met5", 11.62, 248.0], ["met5", 2789.32, 248.0], ["met5", 11.62, 208.0], ["met5", 2789.32, 208.0], ["met5", 11.62, 168.0], ["met5", 2789.32, 168.0], ["met5", 11.62, 128.0], ["met5", 2789.32, 128.0], ["met5", 11.62, 88.0], ["met5", 2789.32, 88.0], ["met5", 11.62, 48.0], ["met5", 2789.32, 48.0]]
sources.VSS = [["met5", 11.62, 1829.0], ["met5", 2789.42, 1829.0], ["met5", 11.62, 1789.0], ["met5", 2789.42, 1789.0], ["met5", 11.62, 1749.0], ["met5", 2789.42, 1749.0], ["met5", 11.62, 1709.0], ["met5", 2789.42, 1709.0], ["met5", 11.62, 1669.0], ["met5", 2789.42, 1669.0], ["met5", 11.62, 1629.0], ["met5", 2789.42, 1629.0], ["met5", 11.62, 1589.0], ["met5", 2789.42, 1589.0], ["met5", 11.62, 1549.0], ["met5", 2789.42, 1549.0], ["met5", 11.62, 1509.0], ["met5", 2789.42, 1509.0], ["met5", 11.62, 1469.0], ["met5", 2789.42, 1469.0], ["met5", 11.62, 1429.0], ["met5", 2789.42, 1429.0], ["met5", 11.62, 1389.0], ["met5", 2789.42, 1389.0], ["met5", 11.62, 1349.0], ["met5", 2789.42, 1349.0], ["met5", 11.62, 1309.0], ["met5", 2789.42, 1309.0], ["met5", 11.62, 1269.0], ["met5", 2789.42, 1269.0], ["met5", 11.62, 1229.0], ["met5", 2789.42, 1229.0], ["met5", 11.62, 1189.0], ["met5", 2789.42, 1189.0], ["met5", 11.62, 1149.0], ["met5", 2789.42, 1149.0], ["met5", 11.62, 1109.0], ["met5", 2789.42, 1109.0], ["met5", 11.62, 1069.0], ["met5", 2789.42, 1069.0], ["met5", 11.62, 1029.0], ["met5", 2789.42, 1029.0], ["met5", 11.62, 989.0], ["met5", 2789.42, 989.0], ["met5", 11.62, 949.0], ["met5", 2789.42, 949.0], ["met5", 11.62, 909.0], ["met5", 2789.42, 909.0], ["met5", 11.62, 869.0], ["met5", 2789.42, 869.0], ["met5", 11.62, 829.0], ["met5", 2789.42, 829.0], ["met5", 11.62, 789.0], ["met5", 2789.42, 789.0], ["met5", 11.62, 749.0], ["met5", 2789.42, 749.0], ["met5", 11.62, 709.0], ["met5", 2789.42, 709.0], ["met5", 11.62, 669.0], ["met5", 2789.42, 669.0], ["met5", 11.62, 629.0], ["met5", 2789.42, 629.0], ["met5", 11.62, 589.0], ["met5", 2789.42, 589.0], ["met5", 11.62, 549.0], ["met5", 2789.42, 549.0], ["met5", 11.62, 509.0], ["met5", 2789.42, 509.0], ["met5", 11.62, 469.0], ["met5", 2789.42, 469.0], ["met5", 11.62, 429.0], ["met5", 2789.42, 429.0], ["met5", 11.62, 389.0], ["met5", 2789.42, 389.0], ["met5", 11.62, 349.0], ["met5", 2789.42, 349.0], ["met5", 11.62, 309.0], ["met5", 2789.42, 309.0], ["met5", 11.62, 269.0], ["met5", 2789.42, 269.0], ["met5", 11.62, 229.0], ["met5", 2789.42, 229.0], ["met5", 11.62, 189.0], ["met5", 2789.42, 189.0], ["met5", 11.62, 149.0], ["met5", 2789.42, 149.0], ["met5", 11.62, 109.0], ["met5", 2789.42, 109.0], ["met5", 11.62, 69.0], ["met5", 2789.42, 69.0], ["met5", 11.62, 29.0], ["met5", 2789.42, 29.0]]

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

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_temp_if.request"]
reason = "temperature request level into clk through two flops (specification, Temperature interface)"

[[crossing]]
scheme = "synchroniser"
from = ["u_temp_if.acknowledge"]
reason = "acknowledge level back into clk_temp through two flops (specification, Temperature interface)"

[[crossing]]
scheme = "qualified"
from = ["u_temp_if.hold"]
to = ["u_temp_if.reading"]
reason = "the reading is loaded through a clock gate whose enable follows from the synchronized request; hold loaded on the same clk_temp edge as the request and is stable for two clk edges (specification, Temperature interface)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_core.stages", "u_rst_mem.stages", "u_rst_temp.stages"]
modes = ["func"]
reason = "rst_n asserts asynchronously and is released through the reset synchronizers; the memory-side one samples it (specification, Resets)"

[[crossing]]
scheme = "reset"
from = ["rst_temp_n"]
to = ["u_rst_temp.stages"]
modes = ["func"]
reason = "rst_temp_n is released into clk_temp through its reset synchronizer (specification, Resets)"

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

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[44]", "s_axis_tdata[45]", "s_axis_tdata[46]", "s_axis_tdata[47]"]
reason = "bits 47:44 carry nothing in either beat: the gap above pixel sample 2, and reserved in a configuration beat (interface, Ports and Configuration beats); bits 59:48 are read as sample 3 and 63:60 as the target"

# RETIMED
[[retimed]]
registers = ["u_cordic_vector.g_stage[7].vector[4]", "u_cordic_vector.g_stage[8].vector[0]",
             "u_cordic_vector.g_stage[9].vector[0]", "u_cordic_vector.g_stage[10].vector[0]",
             "u_cordic_vector.g_stage[11].vector[0]", "u_cordic_vector.g_stage[12].vector[0]",
             "u_cordic_vector.g_stage[13].vector[0]",
             "u_wiggle_horner.g_step[0].g_first.u_mult.sum[32]", "u_wiggle_horner.g_step[0].g_first.u_mult.sum[33]",
             "u_wiggle_horner.g_step[0].g_first.u_mult.sum[34]"]
reason = "synthesis removed these registers as constants after the first clock (for example bit 4 of stage 7's angle, which both rotations set to 1, since 19344 and its negative both have bit 4 set); the proof starts them free, so what they feed rests on the random runs, and the gate-level bench passes on the synthesized netlist"
