export DESIGN_NAME = depth_cal
export PLATFORM    = sky130hd

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
SRAM_VIEWS  ?= $(PROJECT_DIR)/build/sram

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE       = $(PROJECT_DIR)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# MACROS
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
                         $(SRAM_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lib \
                         $(SRAM_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lib

# Cells are mapped at the slow corner, where the period is met.
override export LIB_FILES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
                            $(ADDITIONAL_LIBS)
export ABC_CLOCK_PERIOD_IN_PS = 12500

# SYNTHESIS
# Module names stay in the netlist, which keeps pipeline registers of
# different units apart and lets the placement scripts find units by name.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The kit's full adders take about 1 ns each at the slow corner, and with
# them the CORDIC's ripple adders missed the period by 9 ns before placement.
# ABC's own adders with its area script, which maps for delay, left 1.9 ns
# after placement, where the speed script missed by 2.0 ns with fewer, larger
# cells. Skipping the generic ABC pass as well (SYNTH_ARGS = -noabc) doubled
# the cell count.
export ABC_AREA = 1
export ADDER_MAP_FILE :=

# Flops with a load enable have no scan twin of the same footprint, so
# enables are built as muxes in front of plain flops.
export DONT_USE_CELLS += sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1
