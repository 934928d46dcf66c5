# Project checks on built results that sign-off does not make.

PYTHON ?= python3
SC_LIB  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
SRAM_LIBS := $(wildcard $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_*kbyte_1rw1r_32x*_8_TT_1p8V_25C.lib)

.PHONY: check-macro-pins

# FLOPS AT SRAM PINS
# No asynchronous reset. The synthesized netlist is read, and built first,
# unless MACRO_PINS_NETLIST names another.
SYNTH_NETLIST      := $(BUILD)/synth/depth_cal.v
MACRO_PINS_NETLIST ?= $(SYNTH_NETLIST)

check-macro-pins: $(if $(filter $(SYNTH_NETLIST),$(MACRO_PINS_NETLIST)),$(BUILD)/synth/depth_cal.odb)
	$(PYTHON) scripts/check_macro_pins.py $(MACRO_PINS_NETLIST) $(SC_LIB) $(SRAM_LIBS)

# OWN SIGN-OFF CHECKS
# Each reads a finished database, which is never rebuilt from here.
FINAL_DB       ?= $(BUILD)/final/depth_cal.odb
FINAL_SPEF     ?=
CLOCK_TREE_SPEF_DIR ?=         # depth_cal_CORNER.spef for each corner, else extracted
CLOCK_TREE_DB  ?= $(FINAL_DB)
GATING_DB      ?= $(FINAL_DB)
IDLE_POWER_DB  ?= $(FINAL_DB)
COMPLIANCE_DB  ?= $(FINAL_DB)
CHECKS_DIR     := $(BUILD)/checks

.PHONY: check-clock-tree check-gating check-idle-power check-compliance check-own

check-clock-tree:
	@mkdir -p $(CHECKS_DIR)
	CLOCK_TREE_DB=$(CLOCK_TREE_DB) CLOCK_TREE_SPEF_DIR=$(CLOCK_TREE_SPEF_DIR) \
	  CLOCK_TREE_LOGS=$(CHECKS_DIR)/clock_tree OPENROAD=$(OPENROAD) tclsh scripts/clock_tree.tcl

check-gating:
	@mkdir -p $(CHECKS_DIR)
	GATING_DB=$(GATING_DB) GATING_REPORT=$(CHECKS_DIR)/gating.rpt $(OPENROAD) -no_init -exit scripts/gating.tcl

check-idle-power:
	IDLE_POWER_DB=$(IDLE_POWER_DB) IDLE_POWER_SPEF=$(FINAL_SPEF) \
	  IDLE_POWER_WORK=$(CHECKS_DIR)/idle_power OPENROAD=$(OPENROAD) scripts/idle_power.sh

check-compliance:
	@mkdir -p $(CHECKS_DIR)
	COMPLIANCE_DB=$(COMPLIANCE_DB) COMPLIANCE_REPORT=$(CHECKS_DIR)/compliance.rpt \
	  $(OPENROAD) -no_init -exit scripts/compliance.tcl

check-own: check-macro-pins check-clock-tree check-gating check-idle-power check-compliance
