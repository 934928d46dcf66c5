# Project checks on built results that sign-off does not make.

PYTHON ?= python3
SC_LIB  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
SRAM_LIBS := $(wildcard $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_*kbyte_1rw1r_32x*_8_TT_1p8V_25C.lib)

.PHONY: check-macro-pins

# flops at SRAM pins have no asynchronous reset
check-macro-pins: $(BUILD)/synth/depth_cal.v
	$(PYTHON) scripts/check_macro_pins.py $< $(SC_LIB) $(SRAM_LIBS)
