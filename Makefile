SHELL := /bin/bash
.DEFAULT_GOAL := synth
THREADS ?= 4

# the sources that sign-off reads
RTL_FILES := $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null),$(sort $(wildcard rtl/*.v)))
SDC_FILES := $(wildcard constraints/*.sdc)

SYNTH_DIR ?= build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/toulon_chip.v
SYNTH_PARAMETERS ?=
SYNTH_DEFINES ?=

PLACED_DEF ?= build/place/toulon_chip.def
PLACED_NETLIST ?= build/eq/placed/toulon_chip.v
CHECKS_DIR ?= build/ci_flow

EQ_DIR ?= build/eq
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_CONSTANTS ?=

SIGNOFF_CONFIG = signoff/toulon_chip.toml

include tools/tools.mk
-include flow/flow.mk

.PHONY: synth ci ci-bench ci-flow ci-early

synth: $(SYNTH_NETLIST)

# continuous integration
# Every step runs, and the closing line counts them.
CI_STEPS = ci-bench ci-flow check_floorplan $(CI_EQUIVALENCE) ci-early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if $(MAKE) $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci step failed: $$step"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff_bench

ci-flow: synth
	$(MAKE) place
	$(MAKE) placed-checks

ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff_early
