# Top-level targets. Stage rules live in mk/*.mk.

SHELL := /bin/bash
ROOT  := $(abspath .)
BUILD := build

.PHONY: all ci signoff clean

all: place

include $(wildcard mk/*.mk)

# CI: sign-off's function checks, the flow through placement with its checks,
# and the own checks that need no routed design
CI_STEPS := bench-ci check-floorplan check-early check-macro-pins check-scan check-xcheck

.PHONY: ci-steps
ci-steps:
	@echo $(CI_STEPS)

ci: $(CI_STEPS)

clean:
	rm -rf $(BUILD)/*
