FLOW_CORES ?= 8
OPENROAD   ?= openroad
ORFS_WORK  := build/synth/orfs
ORFS_OUT   := $(ORFS_WORK)/results/sky130hd/depth_cal/base
STAMPS     := build/stamps

RTL_FILES  := $(sort $(wildcard rtl/*.sv))
SRAM_NAMES := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_VIEWS := $(foreach name,$(SRAM_NAMES),build/sram/$(name).lib build/sram/$(name).lef)
SDC_FILES  := $(wildcard constraints/*.sdc)
# The flow times with the functional SDC and what it sources; the shift
# mode's files reach only sign-off and the views.
FUNC_SDC_FILES := $(addprefix constraints/,func.sdc clocks_func.sdc electrical.sdc resets.sdc \
                    stream.sdc temp.sdc scan_idle.sdc)

SYNTH_INPUTS     := $(RTL_FILES) flow/config.mk flow/synth.tcl scripts/sram_views.tcl
FLOORPLAN_INPUTS := flow/common.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
                    flow/pdn.tcl flow/scan_swap.tcl $(FUNC_SDC_FILES)
PLACE_INPUTS     := flow/common.tcl flow/place.tcl flow/scan_stitch.tcl flow/report.tcl $(FUNC_SDC_FILES)
CTS_INPUTS       := flow/common.tcl flow/scan_free.tcl flow/scan_enable.tcl flow/clock_tree_build.tcl flow/macro_pin_flops.tcl flow/cts.tcl $(FUNC_SDC_FILES)
GRT_INPUTS       := flow/common.tcl flow/scan_free.tcl flow/global_route.tcl $(FUNC_SDC_FILES)
ROUTE_INPUTS     := flow/common.tcl flow/trunks.tcl flow/route_trunks.tcl flow/route.tcl
ANTENNA_INPUTS   := flow/common.tcl flow/trunks.tcl flow/antenna_round.tcl flow/access_retry.tcl flow/route_open.tcl \
                    flow/finish.tcl
FINAL_INPUTS     := flow/common.tcl flow/scan_free.tcl flow/trunks.tcl flow/eco.tcl flow/eco_route.tcl flow/antenna_round.tcl \
                    flow/access_retry.tcl flow/route_open.tcl \
                    flow/finish.tcl $(FUNC_SDC_FILES)
FAULTS_INPUTS    := flow/common.tcl flow/trunks.tcl flow/route_faults.tcl flow/slew_touchup.tcl flow/antenna_round.tcl \
                    flow/access_retry.tcl flow/route_open.tcl flow/finish.tcl $(FUNC_SDC_FILES)
TOUCHUP_INPUTS   := flow/common.tcl flow/trunks.tcl flow/slew_touchup.tcl flow/wire_check.tcl flow/antenna_buffer.tcl flow/antenna_round.tcl \
                    flow/access_retry.tcl flow/route_open.tcl flow/finish.tcl mk/flow.mk $(FUNC_SDC_FILES)
GDS_INPUTS       := scripts/write_gds.py

.PHONY: synth floorplan place cts grt route final gds place-picture final-picture flow-ci check-floorplan check-early

synth: build/synth/depth_cal.odb
floorplan: build/floorplan/depth_cal.odb
place: build/place/depth_cal.odb
cts: build/cts/depth_cal.odb
grt: build/grt/depth_cal.odb
route: build/route/depth_cal.odb
final: build/final/depth_cal.odb
gds: build/gds/depth_cal.gds

# CONTENT STAMPS
# A stamp is rewritten only when the checksums of its inputs change, so a
# stage reruns when an input's content changes and not on a new timestamp.
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(dir $@)
	@md5sum $(sort $(INPUTS_$*)) > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

INPUTS_sram      = scripts/sram_views.tcl
INPUTS_synth     = $(SYNTH_INPUTS)
INPUTS_floorplan = $(FLOORPLAN_INPUTS)
INPUTS_place     = $(PLACE_INPUTS)
INPUTS_cts       = $(CTS_INPUTS)
INPUTS_grt       = $(GRT_INPUTS)
INPUTS_route     = $(ROUTE_INPUTS)
INPUTS_antennas  = $(ANTENNA_INPUTS)
INPUTS_final     = $(FINAL_INPUTS)
INPUTS_faults    = $(FAULTS_INPUTS)
INPUTS_touchup   = $(TOUCHUP_INPUTS)
INPUTS_extract   = flow/common.tcl flow/extract.tcl
INPUTS_clock_slew = flow/common.tcl flow/clock_slew.tcl $(FUNC_SDC_FILES)
INPUTS_gds       = $(GDS_INPUTS)

.PHONY: FORCE
FORCE:

# SRAM VIEWS
$(SRAM_VIEWS) &: $(STAMPS)/sram.sum
	tclsh scripts/sram_views.tcl build/sram

# SYNTHESIS
build/synth/depth_cal.odb: $(STAMPS)/synth.sum $(SRAM_VIEWS)
	rm -rf $(ORFS_WORK)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(CURDIR)/$(ORFS_WORK) NUM_CORES=$(FLOW_CORES) $(CURDIR)/$(ORFS_OUT)/1_2_yosys.v
	cp $(ORFS_OUT)/1_2_yosys.v build/synth/depth_cal.v
	$(OPENROAD) -no_init -log build/synth/synth.log -exit flow/synth.tcl

# FLOORPLAN AND PLACEMENT
build/floorplan/depth_cal.odb: build/synth/depth_cal.odb $(STAMPS)/floorplan.sum $(SRAM_VIEWS)
	@mkdir -p $(dir $@)
	$(OPENROAD) -no_init -threads $(FLOW_CORES) -log build/floorplan/floorplan.log -exit flow/floorplan.tcl

build/place/depth_cal.odb: build/floorplan/depth_cal.odb $(STAMPS)/place.sum
	@mkdir -p $(dir $@)
	$(OPENROAD) -no_init -threads $(FLOW_CORES) -log build/place/place.log -exit flow/place.tcl

# CLOCK TREE
build/cts/depth_cal.odb: build/place/depth_cal.odb $(STAMPS)/cts.sum
	@mkdir -p $(dir $@)
	$(OPENROAD) -no_init -threads $(FLOW_CORES) -log build/cts/cts.log -exit flow/cts.tcl

# GLOBAL ROUTE
build/grt/depth_cal.odb: build/cts/depth_cal.odb $(STAMPS)/grt.sum
	@mkdir -p $(dir $@)
	$(OPENROAD) -no_init -threads $(FLOW_CORES) -log build/grt/grt.log -exit flow/global_route.tcl

# DETAILED ROUTE
# The router keeps its view of the design from its first call in a
# session, so every detailed route here has a session of its own.
build/route/detailed.odb: build/grt/depth_cal.odb $(STAMPS)/route.sum
	@mkdir -p $(dir $@)
	$(OPENROAD) -no_init -threads $(FLOW_CORES) -log build/route/trunks.log -exit flow/route_trunks.tcl
	$(OPENROAD) -no_init -threads $(FLOW_CORES) -log build/route/route.log -exit flow/route.tcl

# ANTENNAS, FILL
build/route/depth_cal.odb: build/route/detailed.odb $(STAMPS)/antennas.sum
	cp build/route/detailed.odb build/route/antennas.odb
	$(call antenna_rounds,build/route/antennas.odb)
	FINISH_IN=build/route/antennas.odb FINISH_OUT=build/route/depth_cal \
	  $(OPENROAD) -no_init -threads $(FLOW_CORES) -log build/route/finish.log -exit flow/finish.tcl

# A round that the router stops with DRT-1231 (no access point on a pin) is
# run again once its cell has moved by a site (flow/access_retry.tcl) and
# the moved cell's nets are routed in a session of their own
# (flow/route_open.tcl).
define antenna_rounds
	rm -f $(basename $(1))_retry_nets.txt; \
	for round in 1 2 3 4; do \
	  ROUND_DB=$(1) $(OPENROAD) -no_init -threads $(FLOW_CORES) -log $(basename $(1))_$$round.log \
	    -exit flow/antenna_round.tcl > /dev/null || { \
	    grep -q 'DRT-1231' $(basename $(1))_$$round.log || { tail -20 $(basename $(1))_$$round.log; exit 1; }; \
	    ROUND_DB=$(1) ROUND_LOG=$(basename $(1))_$$round.log $(OPENROAD) -no_init -threads $(FLOW_CORES) \
	      -log $(basename $(1))_$${round}_retry.log -exit flow/access_retry.tcl > /dev/null \
	      || { tail -20 $(basename $(1))_$${round}_retry.log; exit 1; }; \
	    OPEN_DB=$(1) $(OPENROAD) -no_init -threads $(FLOW_CORES) -log $(basename $(1))_$${round}_open.log \
	      -exit flow/route_open.tcl > /dev/null || { tail -20 $(basename $(1))_$${round}_open.log; exit 1; }; \
	    ROUND_DB=$(1) $(OPENROAD) -no_init -threads $(FLOW_CORES) -log $(basename $(1))_$$round.log \
	      -exit flow/antenna_round.tcl > /dev/null || { tail -20 $(basename $(1))_$$round.log; exit 1; }; }; \
	  if [ -f $(1).clean ]; then echo "antennas clean after $$((round - 1)) rounds"; break; fi; \
	done; \
	[ -f $(1).clean ] || echo "antenna violations left after 4 rounds"
endef

# ECO
# The last timing misses, repaired on the routed database.
build/final/route_max.spef build/final/route_min.spef &: build/route/depth_cal.odb $(STAMPS)/extract.sum
	@mkdir -p build/final
	for rules in max min; do \
	  EXTRACT_RULES=$$rules $(OPENROAD) -no_init -threads $(FLOW_CORES) -log build/final/extract_$$rules.log \
	    -exit flow/extract.tcl || exit 1; \
	done

build/final/clock_drivers.txt: build/final/route_max.spef build/final/route_min.spef $(STAMPS)/clock_slew.sum
	$(OPENROAD) -no_init -log build/final/clock_slew.log -exit flow/clock_slew.tcl

build/final/eco.odb: build/final/clock_drivers.txt $(STAMPS)/final.sum
	rm -f build/final/eco_drc.rpt build/final/eco_open_drc.rpt
	$(OPENROAD) -no_init -threads $(FLOW_CORES) -log build/final/final.log -exit flow/eco.tcl
	$(OPENROAD) -no_init -threads $(FLOW_CORES) -log build/final/eco_route.log -exit flow/eco_route.tcl
	$(call antenna_rounds,build/final/eco.odb)
	OPEN_DB=build/final/eco.odb $(OPENROAD) -no_init -threads $(FLOW_CORES) -log build/final/route_open.log \
	  -exit flow/route_open.tcl
	$(call antenna_rounds,build/final/eco.odb)

# ROUTING FAULTS, SLEW TOUCH-UP
# Nets that the ECO's routing left with a violation are routed again on the
# ECO's own guides (flow/route_faults.tcl), and drivers over the slew limit
# less its margin on a new extraction are sized up or buffered and their
# nets routed again (flow/slew_touchup.tcl).
build/final/faults.odb: build/final/eco.odb $(STAMPS)/faults.sum
	cp build/final/eco.odb build/final/faults.odb
	FAULTS_PHASE=guides FAULTS_GUIDES=build/final/faults_guides.txt FAULTS_GUIDE_DB=build/final/eco_placed.odb \
	  FAULTS_REPORTS="build/final/eco_drc.rpt build/final/eco_open_drc.rpt" \
	  $(OPENROAD) -no_init -log build/final/faults_guides.log -exit flow/route_faults.tcl
	FAULTS_PHASE=route FAULTS_GUIDES=build/final/faults_guides.txt FAULTS_DB=build/final/faults.odb \
	  $(OPENROAD) -no_init -threads $(FLOW_CORES) -log build/final/faults_route.log -exit flow/route_faults.tcl
	for phase in extract size; do \
	  TOUCHUP_PHASE=$$phase TOUCHUP_DB=build/final/faults.odb $(OPENROAD) -no_init -threads $(FLOW_CORES) \
	    -log build/final/touchup_$$phase.log -exit flow/slew_touchup.tcl || exit 1; \
	done
	OPEN_DB=build/final/faults.odb $(OPENROAD) -no_init -threads $(FLOW_CORES) -log build/final/touchup_route.log \
	  -exit flow/route_open.tcl
	$(call antenna_rounds,build/final/faults.odb)

# SECOND TOUCH-UP, FILL
# The touch-up's own sizing loads the drivers of the cells it sized up, and
# its route reroutes nets it did not touch, so it runs once more; a macro
# input still over the antenna ratio after the rounds gets a buffer beside
# the pin (flow/antenna_buffer.tcl). The antenna rounds reroute nets too
# (signoff_10: a flop's output at 0.813 ns after them), so the extraction
# is read a last time, and any driver over the margin is changed and
# routed again. Then every driver's slew and load are judged on the
# extraction of the final wire against the limits less a small guard
# (TOUCHUP_PHASE=check); a driver over them is changed, routed and judged
# again, and the stage stops after three rounds or when the touch-up can
# change nothing. Only a clean judgement reaches the fill.
build/final/depth_cal.odb: build/final/faults.odb $(STAMPS)/touchup.sum
	cp build/final/faults.odb build/final/touchup.odb
	for phase in extract size; do \
	  TOUCHUP_PHASE=$$phase TOUCHUP_DB=build/final/touchup.odb $(OPENROAD) -no_init -threads $(FLOW_CORES) \
	    -log build/final/touchup2_$$phase.log -exit flow/slew_touchup.tcl || exit 1; \
	done
	ANTENNA_DB=build/final/touchup.odb $(OPENROAD) -no_init -threads $(FLOW_CORES) -log build/final/antenna_buffer.log \
	  -exit flow/antenna_buffer.tcl
	OPEN_DB=build/final/touchup.odb $(OPENROAD) -no_init -threads $(FLOW_CORES) -log build/final/touchup2_route.log \
	  -exit flow/route_open.tcl
	$(call antenna_rounds,build/final/touchup.odb)
	for phase in extract size; do \
	  TOUCHUP_PHASE=$$phase TOUCHUP_DB=build/final/touchup.odb $(OPENROAD) -no_init -threads $(FLOW_CORES) \
	    -log build/final/touchup3_$$phase.log -exit flow/slew_touchup.tcl || exit 1; \
	done
	if ! grep -q '^touch-up: 0 drivers, ' build/final/touchup3_size.log; then \
	  OPEN_DB=build/final/touchup.odb $(OPENROAD) -no_init -threads $(FLOW_CORES) -log build/final/touchup3_route.log \
	    -exit flow/route_open.tcl || exit 1; \
	  rm -f build/final/touchup.odb.clean; \
	  $(call antenna_rounds,build/final/touchup.odb); \
	fi
	for pass in 1 2 3; do \
	  TOUCHUP_DB=build/final/touchup.odb $(OPENROAD) -no_init -log build/final/check$${pass}_wire.log \
	    -exit flow/wire_check.tcl > /dev/null || { tail -1 build/final/check$${pass}_wire.log; exit 1; }; \
	  TOUCHUP_PHASE=extract TOUCHUP_DB=build/final/touchup.odb $(OPENROAD) -no_init -threads $(FLOW_CORES) \
	    -log build/final/check$${pass}_extract.log -exit flow/slew_touchup.tcl > /dev/null || exit 1; \
	  if TOUCHUP_PHASE=check TOUCHUP_DB=build/final/touchup.odb $(OPENROAD) -no_init -threads $(FLOW_CORES) \
	    -log build/final/check$$pass.log -exit flow/slew_touchup.tcl > /dev/null; then \
	    grep '^final check:' build/final/check$$pass.log | tail -1; break; fi; \
	  grep -q '^final check: .* drivers over' build/final/check$$pass.log || { tail -20 build/final/check$$pass.log; exit 1; }; \
	  grep '^final check:' build/final/check$$pass.log; \
	  [ $$pass -lt 3 ] || { echo "final check: drivers over their limits after 3 rounds; stopped"; exit 1; }; \
	  TOUCHUP_PHASE=size TOUCHUP_DB=build/final/touchup.odb $(OPENROAD) -no_init -threads $(FLOW_CORES) \
	    -log build/final/check$${pass}_size.log -exit flow/slew_touchup.tcl > /dev/null || exit 1; \
	  if grep -q '^touch-up: 0 drivers, ' build/final/check$${pass}_size.log; then \
	    echo "final check: nothing that the touch-up changes; stopped"; exit 1; fi; \
	  OPEN_DB=build/final/touchup.odb $(OPENROAD) -no_init -threads $(FLOW_CORES) -log build/final/check$${pass}_route.log \
	    -exit flow/route_open.tcl || exit 1; \
	  rm -f build/final/touchup.odb.clean; \
	  $(call antenna_rounds,build/final/touchup.odb); \
	done
	FINISH_IN=build/final/touchup.odb FINISH_OUT=build/final/depth_cal \
	  $(OPENROAD) -no_init -threads $(FLOW_CORES) -log build/final/finish.log -exit flow/finish.tcl

# GDS
# The cell and SRAM layouts are the kit's own; the flow's LEFs give the
# abstracts that the DEF was routed with.
GDS_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
            $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
            $(foreach name,$(SRAM_NAMES),build/sram/$(name).lef)
GDS_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
             $(foreach name,$(SRAM_NAMES),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(name).gds)

build/gds/depth_cal.gds: build/final/depth_cal.odb $(STAMPS)/gds.sum
	@mkdir -p $(dir $@)
	klayout -zz -r scripts/write_gds.py -rd def_file=build/final/depth_cal.def -rd gds_file=$@ \
	  -rd lef_files="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" > build/gds/gds.log 2>&1 \
	  || { tail -20 build/gds/gds.log; exit 1; }
	tail -1 build/gds/gds.log

# PICTURE
place-picture: build/place/depth_cal.png

build/place/depth_cal.png: build/place/depth_cal.odb scripts/layout_image.py
	echo 'read_db build/place/depth_cal.odb; write_def build/place/depth_cal.def' | $(OPENROAD) -no_init -exit
	klayout -zz -r scripts/layout_image.py -rd def_file=build/place/depth_cal.def -rd png_file=$@

final-picture: build/final/depth_cal.png

build/final/depth_cal.png: build/final/depth_cal.odb scripts/layout_image.py
	klayout -zz -r scripts/layout_image.py -rd def_file=build/final/depth_cal.def -rd png_file=$@

# CHECKS
check-floorplan: build/place/depth_cal.odb
	$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

check-early: build/place/depth_cal.odb
	signoff run signoff/depth_cal.toml --early build/place/depth_cal.odb -j 4

flow-ci: check-floorplan check-early
