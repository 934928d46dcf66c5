kind = "block"
kit = "sky130hd"
cells = 74000                 # ceiling: twice the estimate of about 37,000

[limits]
ir_drop_pct = 3

[routing]                     # clock trunks use met5; signals stay on met4 (compliance report)
top_layer = "met5"
top_supply_layer = "met5"

[power]                       # 5 mW assumed for each SRAM
macro_mw = { "sky130_sram_2kbyte_1rw1r_32x512_8" = 5.0, "sky130_sram_1kbyte_1rw1r_32x256_8" = 5.0 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "clk_temp"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.375]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 6.25]
output_ns = [0.0, 6.25]

[[timing.port]]
name = "temp_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[goal]]                      # one pixel per clock, workload run: FIGURE pixels_per_kcycle
figure = "bench_pixels_per_kcycle"
min = 1000

[[goal]]                      # input handshake to output valid: FIGURE latency_cycles
figure = "bench_latency_cycles"
max = 28

[[goal]]                      # outline at RTL freeze: 45% starting utilization, 3:2 (2801.1 x 1867.4 um)
figure = "die_area_um2"
max = 5240000
