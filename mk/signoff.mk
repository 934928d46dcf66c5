# THE WHOLE SIGN-OFF RUN

SIGNOFF_JOBS ?= 8
SIGNOFF_OUT  := $(BUILD)/signoff/depth_cal
SIGNOFF_FLAGS ?=                # --record renews runs/signoff.csv

.PHONY: signoff

# The command and the own checks run side by side, and every one of them
# runs whatever fails before; the target fails if any of them does. The
# views' check compares with sign-off's timing, so it runs last.
OWN_SIGNOFF_CHECKS := check-scan check-xcheck check-macro-pins check-clock-tree check-gating \
                      check-idle-power check-compliance views

# The scan check writes the final database's netlist, and the four-state
# simulation and the SRAM pin check after it read that file. It is removed
# first, so that a netlist of another database left from an earlier run is
# never read.
SIGNOFF_NETLIST = $(SCAN_DIR)/depth_cal.v

# The checks' make is named through a variable of its own: a recipe that
# names MAKE directly runs even under make -n, and a dry run of this target
# started a real sign-off run on a build that another make was changing.
CHECK_MAKE = $(MAKE) --no-print-directory

signoff: $(BUILD)/gds/depth_cal.gds
	@rm -f $(BUILD)/signoff.rc $(SIGNOFF_NETLIST); \
	{ $(SIGNOFF) run signoff/depth_cal.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) \
	    > $(BUILD)/signoff.log 2>&1; echo $$? > $(BUILD)/signoff.rc; } & \
	failed=0; \
	for step in $(OWN_SIGNOFF_CHECKS); do \
	  if $(CHECK_MAKE) $$step SCAN_DB=$(FINAL_DB) XCHECK_NETLIST=$(SIGNOFF_NETLIST) \
	      MACRO_PINS_NETLIST=$(SIGNOFF_NETLIST) > $(BUILD)/$$step.log 2>&1; then \
	    echo "$$step: pass"; else echo "$$step: FAIL, see $(BUILD)/$$step.log"; failed=1; fi; \
	done; \
	wait; \
	if $(CHECK_MAKE) check-views > $(BUILD)/check-views.log 2>&1; then \
	  echo "check-views: pass"; else echo "check-views: FAIL, see $(BUILD)/check-views.log"; failed=1; fi; \
	tail -1 $(BUILD)/signoff.log; \
	grep -q '^SIGNOFF \(PASS\|OPEN\)' $(BUILD)/signoff.log || failed=1; \
	exit $$failed
