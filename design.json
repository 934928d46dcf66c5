{
  "top": "depth_cal",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_capture.sv",
    "rtl/sram_pins.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/mult_carry_save.sv",
    "rtl/stream_parser.sv",
    "rtl/grid_walker.sv",
    "rtl/grid_decoder.sv",
    "rtl/iq_former.sv",
    "rtl/cordic_vector.sv",
    "rtl/phase_offset.sv",
    "rtl/wiggle_horner.sv",
    "rtl/coef_interp.sv",
    "rtl/temp_if.sv",
    "rtl/out_format.sv",
    "rtl/depth_cal.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "clk_temp", "period_ns": 100, "target_ns": 100}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_temp_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "depth_cal_tb",
    "files": ["tb/depth_cal_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=config",
      "+test=temperature",
      "+test=lines",
      "+test=reset_core",
      "+test=reset_temp",
      "+test=reset_both",
      "+test=reset_transfer",
      "+test=fullscale",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/depth_cal_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
