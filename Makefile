# Top-level targets. Stage rules live in mk/*.mk.

SHELL := /bin/bash
ROOT  := $(abspath .)
BUILD := build

.PHONY: all ci signoff clean

all: place

include $(wildcard mk/*.mk)

# CI: sign-off's function checks, then the flow through global placement
ci: bench-ci flow-ci check-macro-pins

clean:
	rm -rf $(BUILD)/*
