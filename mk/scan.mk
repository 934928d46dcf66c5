# Scan shift and four-state checks.

OPENROAD    ?= openroad
IVERILOG    ?= iverilog
VVP         ?= vvp
KIT_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODELS := $(sort $(wildcard tb/models/*.v))

.PHONY: check-scan check-xcheck

# SCAN SHIFT
# The chains are traced in SCAN_DB and its netlist is simulated, unless
# SCAN_NETLIST names another netlist of the same database. The database is
# not a prerequisite, so the check never starts the flow, and a missing one
# fails.
SCAN_DB      ?= build/place/depth_cal.odb
SCAN_DIR     ?= build/scan_shift
SCAN_NETLIST ?= $(SCAN_DIR)/depth_cal.v

# Flops and latches get 1 ns from clock to output and every other cell none,
# so a clock buffer never lets data race its own edge.
check-scan:
	@test -f $(SCAN_DB) || { echo "scan shift: FAIL, no database $(SCAN_DB)"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	@echo "scan shift: database $(SCAN_DB), netlist $(SCAN_NETLIST)" | tee $(SCAN_DIR)/scan_shift.log
	SCAN_DB=$(SCAN_DB) SCAN_DIR=$(SCAN_DIR) $(OPENROAD) -no_init -log $(SCAN_DIR)/chains.log \
	  -exit scripts/scan_shift/chains.tcl
	$(IVERILOG) -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_shift_tb -o $(SCAN_DIR)/scan_shift.vvp \
	  scripts/scan_shift/scan_shift_tb.sv $(SCAN_NETLIST) $(SRAM_MODELS) \
	  $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v
	set -o pipefail; $(VVP) -n $(SCAN_DIR)/scan_shift.vvp +chains=$(SCAN_DIR)/chains.txt \
	  | tee -a $(SCAN_DIR)/scan_shift.log

# FOUR-STATE SIMULATION
# XCHECK_RTL defaults to the design's own file list and may name copies.
# XCHECK_NETLIST, when set, is simulated in place of the RTL, and a missing
# one fails.
PYTHON         ?= python3
XCHECK_DIR     ?= build/xcheck
XCHECK_RTL     ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
XCHECK_NETLIST ?=
XCHECK_DESIGN   = $(or $(XCHECK_NETLIST),$(XCHECK_RTL))

check-xcheck:
	@mkdir -p $(XCHECK_DIR)
	@if [ -n "$(XCHECK_NETLIST)" ]; then echo "xcheck: netlist $(XCHECK_NETLIST)"; \
	  else echo "xcheck: RTL $(XCHECK_RTL)"; fi | tee $(XCHECK_DIR)/xcheck.log
	@test -z "$(XCHECK_NETLIST)" || test -f $(XCHECK_NETLIST) \
	  || { echo "xcheck: FAIL, no netlist $(XCHECK_NETLIST)" | tee -a $(XCHECK_DIR)/xcheck.log; exit 1; }
	$(IVERILOG) -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s xcheck_tb -o $(XCHECK_DIR)/xcheck.vvp \
	  scripts/xcheck/xcheck_tb.sv $(XCHECK_DESIGN) $(SRAM_MODELS) \
	  $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v
	set -o pipefail; $(VVP) -n $(XCHECK_DIR)/xcheck.vvp $(if $(XCHECK_NETLIST),+netlist) \
	  | tee -a $(XCHECK_DIR)/xcheck.log
