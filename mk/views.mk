# HAND-OFF VIEWS
# Written from the final database and its GDS, which are not prerequisites,
# so this never starts the flow, and a missing one fails.

STA          ?= sta
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES   := func shift
VIEWS_DIR    ?= $(BUILD)/views
VIEWS_DB     ?= $(BUILD)/final/depth_cal.odb
VIEWS_GDS    ?= $(BUILD)/gds/depth_cal.gds
VIEWS_TIMING ?= $(BUILD)/signoff/depth_cal/timing

.PHONY: views check-views

# The slow functional session comes first: it writes the views without a
# corner. Each corner's functional session writes the SPEF and the SDC, and
# the shift and timing-model sessions at that corner read the SPEF.
views:
	@test -f $(VIEWS_DB) || { echo "views: no database $(VIEWS_DB)"; exit 1; }
	@test -f $(VIEWS_GDS) || { echo "views: no GDS $(VIEWS_GDS)"; exit 1; }
	@mkdir -p $(VIEWS_DIR)
	for session in $(VIEW_CORNERS:%=%:func) $(VIEW_CORNERS:%=%:shift) $(VIEW_CORNERS:%=%:model); do \
	  corner=$${session%:*}; mode=$${session#*:}; \
	  VIEW_CORNER=$$corner VIEW_MODE=$$mode VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_DB) \
	    $(OPENROAD) -no_init -exit -log $(VIEWS_DIR)/$${corner}_$$mode.log flow/views.tcl > /dev/null \
	    || { tail -20 $(VIEWS_DIR)/$${corner}_$$mode.log; exit 1; }; \
	done
	cp $(VIEWS_GDS) $(VIEWS_DIR)/depth_cal.gds

# CHECKS
# The abstract against the database, each Liberty against the routed
# netlist and SPEF, and each mode's SDC alone against sign-off's worst
# slacks. Every check runs, and the target fails if any of them does.
check-views:
	@failed=0; \
	VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) -no_init -no_splash -exit \
	  scripts/check_views_abstract.tcl || failed=1; \
	for corner in $(VIEW_CORNERS); do \
	  CHECK_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) $(STA) -no_splash -exit \
	    scripts/check_views_liberty.tcl || failed=1; \
	done; \
	for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    CHECK_MODE=$$mode CHECK_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) VIEWS_TIMING=$(VIEWS_TIMING) \
	      $(STA) -no_splash -exit scripts/check_views_sdc.tcl || failed=1; \
	  done; \
	done; \
	exit $$failed
