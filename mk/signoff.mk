# HAND-OFF VIEWS AND THE WHOLE SIGN-OFF RUN

VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SIGNOFF_JOBS ?= 8
SIGNOFF_OUT  := $(BUILD)/signoff/depth_cal
SIGNOFF_FLAGS ?=                # --record renews runs/signoff.csv

.PHONY: views signoff

views: $(BUILD)/views/depth_cal.gds

# The slow corner writes the corner-free views; each corner's session is its own.
$(BUILD)/views/depth_cal.gds: $(BUILD)/gds/depth_cal.gds flow/views.tcl flow/common.tcl $(SDC_FILES)
	@mkdir -p $(dir $@)
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner $(OPENROAD) -no_init -exit -log $(BUILD)/views/$$corner.log flow/views.tcl > /dev/null \
	    || { tail -20 $(BUILD)/views/$$corner.log; exit 1; }; \
	done
	cp $(BUILD)/gds/depth_cal.gds $@

# The command and the own checks run side by side, and every one of them
# runs whatever fails before; the target fails if any of them does.
OWN_SIGNOFF_CHECKS := check-scan check-xcheck check-macro-pins check-clock-tree check-gating \
                      check-idle-power check-compliance

signoff: $(BUILD)/gds/depth_cal.gds
	@rm -f $(BUILD)/signoff.rc; \
	{ $(SIGNOFF) run signoff/depth_cal.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) \
	    > $(BUILD)/signoff.log 2>&1; echo $$? > $(BUILD)/signoff.rc; } & \
	failed=0; \
	for step in $(OWN_SIGNOFF_CHECKS); do \
	  if $(MAKE) --no-print-directory $$step SCAN_DB=$(FINAL_DB) > $(BUILD)/$$step.log 2>&1; then \
	    echo "$$step: pass"; else echo "$$step: FAIL, see $(BUILD)/$$step.log"; failed=1; fi; \
	done; \
	wait; \
	tail -1 $(BUILD)/signoff.log; \
	grep -q '^SIGNOFF \(PASS\|OPEN\)' $(BUILD)/signoff.log || failed=1; \
	exit $$failed
