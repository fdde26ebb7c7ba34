SHELL := /bin/bash
.DEFAULT_GOAL := synth
THREADS ?= 4

# the sources that sign-off reads
DESIGN_FILE ?= design.json
RTL_FILES := $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))' 2>/dev/null),$(sort $(wildcard rtl/*.v)))

# The design file also names the functional SDC and the core period. The
# shift and capture SDCs sit beside the functional one.
FUNC_SDC := $(or $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_FILE)"))["flow"]["sdc"][0])' 2>/dev/null),constraints/func.sdc)
CORE_PERIOD := $(or $(shell python3 -c 'import json; print([clock["period_ns"] for clock in json.load(open("$(DESIGN_FILE)"))["clocks"] if clock["port"] == "core_clk"][0])' 2>/dev/null),8.333)
SDC_DIR := $(patsubst %/,%,$(dir $(FUNC_SDC)))
SDC_FILES := $(wildcard $(SDC_DIR)/*.sdc)
export SDC_DIR

# every stage, check and view of a layout under one folder
FLOW_BUILD ?= build

SYNTH_DIR ?= $(FLOW_BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/toulon_chip.v
SYNTH_PARAMETERS ?=
SYNTH_DEFINES ?=

PLACED_DEF ?= $(FLOW_BUILD)/place/toulon_chip.def
PLACED_NETLIST ?= $(FLOW_BUILD)/eq/placed/toulon_chip.v
CHECKS_DIR ?= $(FLOW_BUILD)/ci_flow

EQ_DIR ?= $(FLOW_BUILD)/eq
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_CONSTANTS ?=

SIGNOFF_CONFIG = signoff/toulon_chip.toml
SIGNOFF_CONFIG_ECO1 = signoff/toulon_chip_eco1.toml
SIGNOFF_CONFIG_133 = signoff/toulon_chip_133.toml
SIGNOFF_CONFIG_COMPACT = signoff/toulon_chip_compact.toml
SIGNOFF_CONFIG_MEND = signoff/toulon_chip_mend.toml
SIGNOFF_CONFIG_MEND_133 = signoff/toulon_chip_mend_133.toml
SIGNOFF_CONFIG_MEND2 = signoff/toulon_chip_mend2.toml
SIGNOFF_CONFIG_MEND2_133 = signoff/toulon_chip_mend2_133.toml
SIGNOFF_CONFIG_MEND3 = signoff/toulon_chip_mend3.toml
SIGNOFF_CONFIG_MEND3_133 = signoff/toulon_chip_mend3_133.toml

include tools/tools.mk
-include flow/flow.mk
-include flow/checks.mk
-include flow/power.mk
-include tools/power_sim.mk
-include flow/eco1.mk
-include flow/grade_133.mk
-include flow/compact.mk
-include flow/mend.mk
-include flow/mend2.mk
-include flow/mend3.mk
-include tests/faults/faults.mk

.PHONY: synth ci ci-bench ci-flow ci-early model-check cases

# The project's own bench builds (tb/run.sh) compile the C++ unoptimized.
# The bench's main initial block, with every task inlined, becomes one
# function of about 335,000 lines, which the compiler takes about 20
# minutes to optimize and 1.5 minutes to compile unoptimized; a run takes
# about as long either way (long_headers: 17 s). The sign-off command
# builds its own benches with its own options.
VFLAGS ?= -CFLAGS -O0
export VFLAGS

synth: $(SYNTH_NETLIST)

# reference model: the checker's and the model's self-tests, and the cases
# regenerated apart, which must equal the committed ones, also those timed
# for the grade
model-check:
	python3 -m model.check --selftest
	python3 -m model.selftest
	rm -rf build/cases_regenerated
	python3 -m model.make_cases --root build/cases_regenerated > build/make_cases.log
	diff -r build/cases_regenerated tests/cases
	rm -rf build/cases_133_regenerated
	python3 -m model.make_cases --period-ns 7.5 --root build/cases_133_regenerated > build/make_cases_133.log
	diff -r build/cases_133_regenerated tests/cases_133

# the cases, and their versions timed for the 133 MHz grade
cases:
	python3 -m model.make_cases
	python3 -m model.make_cases --period-ns 7.5 --root tests/cases_133

# long header codes at the other ends of the bit window's range
.PHONY: bench-windows
bench-windows:
	for window in 48 64; do \
	    OUT=build/bench_window_$$window VFLAGS="$(VFLAGS) -DTOULON_BIT_WINDOW=$$window +1364-2005ext+v -Wno-ASSIGNIN" \
	        tb/run.sh '+test=long_headers +seed=6' || exit 1; \
	done

# Letterboxed 1280x720 pictures at backlog_margin 0 and 1, at 120 MHz and at
# the grade's 133 MHz: SLICES_PASSED is a measurement, too long a run for the
# sign-off bench
.PHONY: bench-letterbox
bench-letterbox:
	DESIGN=eco/toulon_chip_eco1.json OUT=build/bench_letterbox tb/run.sh '+test=letterbox +seed=13 +release=1.1'
	grep -h '^letterbox: ' build/bench_letterbox/run.*.log
	DESIGN=grade/toulon_chip_133.json OUT=build/bench_letterbox_133 \
	    tb/run.sh '+test=letterbox +seed=13 +release=1.1 +cases_root=tests/cases_133/ +period_ns=7.5'
	grep -h '^letterbox: ' build/bench_letterbox_133/run.*.log

# The three longest tests of release 1.4's mend run outside the sign-off
# bench, at both clocks, and all ten must fail on release 1.1's RTL, the
# faults that they were written for.
MEND_LONG = parser_pes_rewalk:21 parser_header_limit:25 parser_zero_runs:26
MEND_TESTS = parser_pes_rewalk:21 parser_pes_pending:22 parser_pes_full:23 parser_nal_4k:24 parser_header_limit:25 \
	parser_zero_runs:26 output_break_resync:41 output_far_slice:42 output_video_off:43 output_soft_reset:44

.PHONY: bench-mend bench-mend-before
mend_run = '+test=$(word 1,$(subst :, ,$(1))) +seed=$(word 2,$(subst :, ,$(1))) +release=$(2)$(3)'
bench-mend:
	DESIGN=mend/toulon_chip_mend.json OUT=build/bench_mend tb/run.sh $(foreach test,$(MEND_LONG),$(call mend_run,$(test),1.4))
	DESIGN=mend/toulon_chip_mend_133.json OUT=build/bench_mend_133 \
	    tb/run.sh $(foreach test,$(MEND_LONG),$(call mend_run,$(test),1.4, +cases_root=tests/cases_133/ +period_ns=7.5))

bench-mend-before:
	@if DESIGN=eco/toulon_chip_eco1.json OUT=build/bench_mend_before \
	    tb/run.sh $(foreach test,$(MEND_TESTS),$(call mend_run,$(test),1.1)) \
	    > build/bench_mend_before.txt; then echo "bench-mend-before: release 1.1 passed them all"; exit 1; fi
	@cat build/bench_mend_before.txt
	@failed=$$(grep -c 'BENCH FAIL: [0-9]* errors in test ' build/bench_mend_before.txt); \
	if [ "$$failed" -ne $(words $(MEND_TESTS)) ]; then \
	    echo "bench-mend-before: $$failed of $(words $(MEND_TESTS)) tests failed on release 1.1"; exit 1; fi; \
	echo "bench-mend-before: all $(words $(MEND_TESTS)) tests fail on release 1.1, as they must"

# Release 1.5's tests: the longest run here at both clocks, and the five
# of its faults must fail on release 1.4's RTL. output_pid_window covers
# the packetizer's wait for a PES packet's PID, which release 1.4 lacks.
# Both clocks take the same bench build, the 7.5 ns runs by their own
# plusargs. parser_zero_65k, about 12 minutes a clock, runs in a part of
# its own for each clock, so that CI can spread the three parts over
# its lanes.
MEND2_SHORT = parser_split_picture:51 output_pid_window:56
MEND2_TESTS = parser_split_picture:51 parser_pes_zeros:52 parser_zero_65k:53 output_pid_switch:54 output_pid_late:55
MEND2_133 = +cases_root=tests/cases_133/ +period_ns=7.5

.PHONY: bench-mend2 bench-mend2-short bench-mend2-zero bench-mend2-zero-133 bench-mend2-before
bench-mend2: bench-mend2-short bench-mend2-zero bench-mend2-zero-133

bench-mend2-short:
	DESIGN=mend2/toulon_chip_mend2.json OUT=build/bench_mend2 tb/run.sh \
	    $(foreach test,$(MEND2_SHORT),$(call mend_run,$(test),1.5)) \
	    $(foreach test,$(MEND2_SHORT),$(call mend_run,$(test),1.5, $(MEND2_133)))

bench-mend2-zero:
	DESIGN=mend2/toulon_chip_mend2.json OUT=build/bench_mend2_zero tb/run.sh $(call mend_run,parser_zero_65k:53,1.5)

bench-mend2-zero-133:
	DESIGN=mend2/toulon_chip_mend2_133.json OUT=build/bench_mend2_zero_133 tb/run.sh $(call mend_run,parser_zero_65k:53,1.5, $(MEND2_133))

bench-mend2-before:
	@if DESIGN=mend/toulon_chip_mend.json OUT=build/bench_mend2_before \
	    tb/run.sh $(foreach test,$(MEND2_TESTS),$(call mend_run,$(test),1.4)) \
	    > build/bench_mend2_before.txt; then echo "bench-mend2-before: release 1.4 passed them all"; exit 1; fi
	@cat build/bench_mend2_before.txt
	@failed=$$(grep -c 'BENCH FAIL: [0-9]* errors in test ' build/bench_mend2_before.txt); \
	if [ "$$failed" -ne $(words $(MEND2_TESTS)) ]; then \
	    echo "bench-mend2-before: $$failed of $(words $(MEND2_TESTS)) tests failed on release 1.4"; exit 1; fi; \
	echo "bench-mend2-before: all $(words $(MEND2_TESTS)) tests fail on release 1.4, as they must"

# Release 1.6's tests, at both clocks from one build; output_pid_quick
# runs here only, since it would double the pcr_pids run that the sign-off
# bench repeats for every mutant. The two drain tests
# and the two dense ones must fail on release 1.5's RTL, the fault that
# they were written for; output_pid_quick must pass there. The dense tests
# bring more packets of the PID left than release 1.6 holds, and stay out
# of bench-mend3 while that limit stands: bench-mend3-open passes only
# while both fail at both clocks, each on packets that did not come out.
MEND3_TESTS = output_pid_drain:61 output_enable_drain:62 output_pid_quick:65
MEND3_DENSE = output_pid_dense:63 output_enable_dense:64
MEND3_BEFORE = output_pid_drain:61 output_enable_drain:62 $(MEND3_DENSE)

.PHONY: bench-mend3 bench-mend3-before bench-mend3-open
bench-mend3:
	DESIGN=mend3/toulon_chip_mend3.json OUT=build/bench_mend3 tb/run.sh \
	    $(foreach test,$(MEND3_TESTS),$(call mend_run,$(test),1.6)) \
	    $(foreach test,$(MEND3_TESTS),$(call mend_run,$(test),1.6, $(MEND2_133)))

bench-mend3-before:
	@if DESIGN=mend2/toulon_chip_mend2.json OUT=build/bench_mend3_before \
	    tb/run.sh $(foreach test,$(MEND3_BEFORE),$(call mend_run,$(test),1.5)) \
	    $(foreach test,$(MEND3_BEFORE),$(call mend_run,$(test),1.5, $(MEND2_133))) \
	    > build/bench_mend3_before.txt; then echo "bench-mend3-before: release 1.5 passed them all"; exit 1; fi
	@cat build/bench_mend3_before.txt
	@failed=$$(grep -c 'BENCH FAIL: [0-9]* errors in test ' build/bench_mend3_before.txt); \
	if [ "$$failed" -ne $$(( 2 * $(words $(MEND3_BEFORE)) )) ]; then \
	    echo "bench-mend3-before: $$failed of $$(( 2 * $(words $(MEND3_BEFORE)) )) runs failed on release 1.5"; exit 1; fi; \
	echo "bench-mend3-before: all $$(( 2 * $(words $(MEND3_BEFORE)) )) runs fail on release 1.5, as they must"

bench-mend3-open:
	@rm -f build/bench_mend3_open/run.*.log
	@if DESIGN=mend3/toulon_chip_mend3.json OUT=build/bench_mend3_open \
	    tb/run.sh $(foreach test,$(MEND3_DENSE),$(call mend_run,$(test),1.6)) \
	    $(foreach test,$(MEND3_DENSE),$(call mend_run,$(test),1.6, $(MEND2_133))) \
	    > build/bench_mend3_open.txt; then echo "bench-mend3-open: release 1.6 passed them all"; exit 1; fi
	@cat build/bench_mend3_open.txt
	@failed=$$(grep -c 'BENCH FAIL: [0-9]* errors in test ' build/bench_mend3_open.txt); \
	held=$$(grep -l 'packets of PID 0x[0-9a-f]* passed behind write [0-9]* came out' build/bench_mend3_open/run.*.log 2>/dev/null | wc -l); \
	if [ "$$failed" -ne $$(( 2 * $(words $(MEND3_DENSE)) )) ] || [ "$$held" -ne "$$failed" ]; then \
	    echo "bench-mend3-open: $$failed of $$(( 2 * $(words $(MEND3_DENSE)) )) runs failed on release 1.6, $$held of them on packets of a PID left that did not come out"; exit 1; fi; \
	echo "bench-mend3-open: all $$(( 2 * $(words $(MEND3_DENSE)) )) runs still fail on release 1.6, each on packets of a PID left that did not come out"

# The workload figure counts only for a re-encoded row. A broken input, the
# workload held behind an all-skip picture so that its slice is passed, must
# fail the workload run on SLICES_PASSED and print no figure.
.PHONY: workload_bad
workload_bad:
	rm -rf build/bad_cases build/tb_workload_bad
	python3 -m model.make_cases --bad --root build/bad_cases > /dev/null
	if OUT=build/tb_workload_bad tb/run.sh '+test=workload +seed=1 +cases_root=build/bad_cases/ +workload_case=workload_held'; then \
	    echo "workload_bad: the broken input passed"; exit 1; fi
	grep -q 'SLICES_PASSED is 1, the row was passed' build/tb_workload_bad/run.*.log || { echo "workload_bad: failed, but not on SLICES_PASSED"; exit 1; }
	! grep -q '^FIGURE mb_cycles' build/tb_workload_bad/run.*.log || { echo "workload_bad: a figure was printed"; exit 1; }
	@echo "workload_bad: failed as it must, on SLICES_PASSED and without a figure"

# continuous integration
# Eight lanes run side by side: the sign-off bench of the newest RTL,
# release 1.6's, at 133 MHz, the model and long-header runs with the design
# checks of the configurations, and the flows of release 1.0, of the grade,
# of the compact outline and of releases 1.4 and 1.5 with the checks on
# their placed designs; the long tests of the mended faults follow the
# flows, the tests of release 1.5 on release 1.4 have a lane of their own,
# and release 1.6's flow and tests, on 1.6 and on 1.5, another, with its
# listed misses after the flow of 1.0, so that no
# lane takes much longer than the bench. Every step runs,
# each prints its time, and the closing line counts them. The longer bench
# runs on broken inputs, the letterbox and the random-start reset runs are
# in make signoff.
CI_LANE_BENCH = ci-bench
CI_LANE_MODEL = ci-design-1-0 ci-design-1-1 ci-design-1-2 ci-design-1-3 ci-design-1-4 ci-design-1-5 ci-design-1-6 eco1-rtl-check model-check \
	bench-windows workload_bad bench-mend
CI_LANE_FLOW = ci-flow check_floorplan check_floorplan_bad compact_utilization_bad $(CI_EQUIVALENCE) ci-early bench-mend-before \
	bench-mend3-open
CI_LANE_GRADE = ci-grade-flow ci-grade-early bench-mend2-zero
CI_LANE_COMPACT = ci-compact-flow ci-compact-early bench-mend2-zero-133
CI_LANE_MEND = ci-mend-flow ci-mend-early ci-mend2-flow ci-mend2-early bench-mend2-short
CI_LANE_BEFORE = bench-mend2-before
CI_LANE_DRAIN = ci-mend3-flow ci-mend3-early bench-mend3 bench-mend3-before
CI_STEPS = $(CI_LANE_BENCH) $(CI_LANE_MODEL) $(CI_LANE_FLOW) $(CI_LANE_GRADE) $(CI_LANE_COMPACT) $(CI_LANE_MEND) $(CI_LANE_BEFORE) \
	$(CI_LANE_DRAIN)
CI_LOGS = build/ci
CI_FLOW_THREADS ?= 4
CI_BENCH_JOBS ?= 8

ci_lane = lane_start=$$(date +%s); \
	for step in $(2); do \
	    step_start=$$(date +%s); \
	    if $(MAKE) $$step FLOW_THREADS=$(CI_FLOW_THREADS) > $(CI_LOGS)/$$step.log 2>&1; then \
	        echo "ci step passed: $$step ($$(( $$(date +%s) - step_start )) s)"; touch $(CI_LOGS)/$$step.pass; \
	    else echo "ci step failed: $$step ($$(( $$(date +%s) - step_start )) s)"; tail -n 20 $(CI_LOGS)/$$step.log; fi; \
	done; \
	echo "ci lane $(1): $$(( $$(date +%s) - lane_start )) s"

ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS)
	@start=$$(date +%s); \
	( $(call ci_lane,bench,$(CI_LANE_BENCH)) ) & \
	( $(call ci_lane,model,$(CI_LANE_MODEL)) ) & \
	( $(call ci_lane,flow,$(CI_LANE_FLOW)) ) & \
	( $(call ci_lane,grade,$(CI_LANE_GRADE)) ) & \
	( $(call ci_lane,compact,$(CI_LANE_COMPACT)) ) & \
	( $(call ci_lane,mend,$(CI_LANE_MEND)) ) & \
	( $(call ci_lane,before,$(CI_LANE_BEFORE)) ) & \
	( $(call ci_lane,drain,$(CI_LANE_DRAIN)) ) & \
	wait; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if [ -f $(CI_LOGS)/$$step.pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed in $$(( $$(date +%s) - start )) s"; \
	[ $$failed -eq 0 ]

# the bench, coverage and mutants run on the newest RTL, release 1.6's, at
# 133 MHz; the other benches run in make signoff
ci-bench:
	signoff run $(SIGNOFF_CONFIG_MEND3_133) --only lock,design,bench,coverage,mutants -j $(CI_BENCH_JOBS) --out build/signoff_bench

ci-design-1-0:
	signoff run $(SIGNOFF_CONFIG) --only lock,design --out build/signoff_design_1_0

ci-design-1-1:
	signoff run $(SIGNOFF_CONFIG_ECO1) --only lock,design --out build/signoff_design_1_1

ci-design-1-2:
	signoff run $(SIGNOFF_CONFIG_133) --only lock,design --out build/signoff_design_1_2

ci-design-1-4:
	signoff run $(SIGNOFF_CONFIG_MEND) --only lock,design --out build/signoff_design_1_4

ci-design-1-5:
	signoff run $(SIGNOFF_CONFIG_MEND2) --only lock,design --out build/signoff_design_1_5

ci-design-1-6:
	signoff run $(SIGNOFF_CONFIG_MEND3) --only lock,design --out build/signoff_design_1_6

ci-design-1-3:
	signoff run $(SIGNOFF_CONFIG_COMPACT) --only lock,design --out build/signoff_design_1_3

ci-flow: synth
	$(MAKE) place
	$(MAKE) placed-checks

ci-grade-flow:
	$(MAKE) grade-133-synth
	$(MAKE) grade-133-place
	$(MAKE) grade-133-placed-checks
	$(MAKE) grade-133-check_floorplan

ci-compact-flow:
	$(MAKE) compact-synth
	$(MAKE) compact-place
	$(MAKE) compact-placed-checks
	$(MAKE) compact-check_floorplan

ci-mend-flow:
	$(MAKE) mend-synth
	$(MAKE) mend-place
	$(MAKE) mend-placed-checks
	$(MAKE) mend-check_floorplan

ci-mend2-flow:
	$(MAKE) mend2-synth
	$(MAKE) mend2-place
	$(MAKE) mend2-placed-checks
	$(MAKE) mend2-check_floorplan

ci-mend2-early:
	signoff run $(SIGNOFF_CONFIG_MEND2_133) --early $(MEND2_DIR)/place/toulon_chip.def --out build/signoff_early_1_5

ci-mend3-flow:
	$(MAKE) mend3-synth
	$(MAKE) mend3-place
	$(MAKE) mend3-placed-checks
	$(MAKE) mend3-check_floorplan

ci-mend3-early:
	signoff run $(SIGNOFF_CONFIG_MEND3_133) --early $(MEND3_DIR)/place/toulon_chip.def --out build/signoff_early_1_6

ci-mend-early:
	signoff run $(SIGNOFF_CONFIG_MEND_133) --early $(MEND_DIR)/place/toulon_chip.def --out build/signoff_early_1_4

ci-compact-early:
	signoff run $(SIGNOFF_CONFIG_COMPACT) --early $(COMPACT_DIR)/place/toulon_chip.def --out build/signoff_early_1_3

ci-grade-early:
	signoff run $(SIGNOFF_CONFIG_133) --early $(GRADE_133_DIR)/place/toulon_chip.def --out build/signoff_early_133

ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff_early

# sign-off: every result rebuilt to the GDS, then the sign-off command and
# the project's own checks, for release 1.0, its ECO release 1.1 and the
# 133 MHz grade. The layouts are built first, 1.1 on 1.0's, and the three
# sign-off runs then go beside the longer bench runs; make -k lets every
# part run whatever another does, and each prints its verdict. An own check
# that fails passes here only while signoff/pending lists it under its own
# name.
#
# Every part runs under scripts/measured_run.py, which writes its wall time,
# its peak resident memory with the check folders that made it, and the
# least memory left on the machine to $(MEASURE_DIR), and fails a part
# during which the kernel killed a process for lack of memory. Memory sets
# how many sign-off runs go at once: three at 4 cores each left 8 GB of
# the 48 GB free at their peak, two left 23.5 GB (make signoff of e2fa4ff),
# and each further compile of the bench takes up to 2.2 GB. So at most
# SIGNOFF_RUNS run at once, on SIGNOFF_JOBS cores each; the third waits for
# a slot. runs/make_signoff.rst holds the figures of the last whole run.
OWN_CHECKS = check_routed four_state scan_sim clock_check hold_share utilization tm2_spacing pad_straps ir_func ir_shift
OWN_BAD_CHECKS = four_state_bad scan_sim_bad clock_check_bad hold_share_bad utilization_bad tm2_spacing_bad pad_straps_bad ir_bad
SIGNOFF_OUT ?= build/signoff/toulon_chip
OWN_CHECKS_DIR ?= $(FLOW_BUILD)/own_checks
SIGNOFF_OUT_ECO1 ?= build/signoff/toulon_chip_eco1
SIGNOFF_OUT_133 ?= build/signoff/toulon_chip_133
SIGNOFF_OUT_MEND ?= build/signoff/toulon_chip_mend
SIGNOFF_OUT_MEND_133 ?= build/signoff/toulon_chip_mend_133
SIGNOFF_OUT_MEND2 ?= build/signoff/toulon_chip_mend2
SIGNOFF_OUT_MEND2_133 ?= build/signoff/toulon_chip_mend2_133
SIGNOFF_OUT_MEND3 ?= build/signoff/toulon_chip_mend3
SIGNOFF_OUT_MEND3_133 ?= build/signoff/toulon_chip_mend3_133
SIGNOFF_RUNS ?= 2
SIGNOFF_JOBS ?= 6
SIGNOFF_PARALLEL ?= 6
SIGNOFF_SUMMARY = grep -E '^(PASS|FAIL|ERROR|OPEN|N/A|SKIP) |^SIGNOFF'
MEASURE_DIR = build/measure
MEASURED = python3 scripts/measured_run.py --interval 5
SIGNOFF_SLOTS = --slots $(MEASURE_DIR)/slots --slot-count $(SIGNOFF_RUNS)

# one sign-off run in a slot, then the own checks of its layout:
# $(call signoff_part,label,configuration,out folder,log,own-checks target)
signoff_part = $(MEASURED) --label $(1) --summary $(MEASURE_DIR)/$(1).txt --output $(4) --folder $(3) $(SIGNOFF_SLOTS) \
	    -- signoff run $(2) --out $(3) -j $(SIGNOFF_JOBS); \
	status=$$?; $(SIGNOFF_SUMMARY) $(4); \
	$(MEASURED) --label $(1)-own --summary $(MEASURE_DIR)/$(1)-own.txt -- $(MAKE) $(5) || status=1; \
	exit $$status

# a layout build, its output in build/NAME.log
layout_part = $(MEASURED) --label $(1) --summary $(MEASURE_DIR)/$(1).txt --output build/$(1).log -- $(2) \
	|| { tail -n 30 build/$(1).log; exit 1; }

.PHONY: signoff layout-1-0 layout-1-1 layout-1-2 layout-1-4 signoff-1-0 signoff-1-1 signoff-1-2
.PHONY: signoff-1-4 signoff-1-4-120 signoff-1-5 signoff-1-5-120 layout-1-5 signoff-digests
.PHONY: signoff-1-6 signoff-1-6-120 layout-1-6
.PHONY: bench-extras own-checks release-digests measured_run_bad
BENCH_EXTRAS = sequencer_bad bench-letterbox resets_random bench-mend bench-mend-before bench-mend2 bench-mend2-before \
	bench-mend3 bench-mend3-before bench-mend3-open
SIGNOFF_LOGS = build/signoff.log build/signoff_eco1.log build/signoff_133.log build/signoff_mend_133.log build/signoff_mend.log \
	build/signoff_mend2_133.log build/signoff_mend2.log build/signoff_mend3_133.log build/signoff_mend3.log
signoff:
	rm -rf $(MEASURE_DIR); mkdir -p $(MEASURE_DIR)
	@start=$$(date +%s); status=0; \
	$(MAKE) -k -j $(SIGNOFF_PARALLEL) --output-sync=target signoff-1-0 signoff-1-1 signoff-1-2 signoff-1-4 signoff-1-4-120 \
	    signoff-1-5 signoff-1-5-120 signoff-1-6 signoff-1-6-120 signoff-digests bench-extras \
	    || status=$$?; \
	echo "make signoff: the parts"; cat $(MEASURE_DIR)/*.txt; \
	for log in $(SIGNOFF_LOGS); do echo "$$log: $$(grep -h '^SIGNOFF' $$log 2>/dev/null || echo 'no verdict')"; done; \
	echo "make signoff: exit $$status after $$(( $$(date +%s) - start )) s"; \
	exit $$status

layout-1-0:
	@$(call layout_part,layout-1-0,bash -c '$(MAKE) synth && $(MAKE) gds final-netlist route_timing')

layout-1-1: layout-1-0
	@$(call layout_part,layout-1-1,$(MAKE) eco1)

layout-1-2:
	@$(call layout_part,layout-1-2,$(MAKE) grade-133)

layout-1-4:
	@$(call layout_part,layout-1-4,$(MAKE) mend)

layout-1-5:
	@$(call layout_part,layout-1-5,$(MAKE) mend2)

layout-1-6:
	@$(call layout_part,layout-1-6,$(MAKE) mend3)

signoff-1-0: layout-1-0
	@$(call signoff_part,signoff-1-0,$(SIGNOFF_CONFIG),$(SIGNOFF_OUT),build/signoff.log,own-checks)

signoff-1-1: layout-1-1
	@$(call signoff_part,signoff-1-1,$(SIGNOFF_CONFIG_ECO1),$(SIGNOFF_OUT_ECO1),build/signoff_eco1.log,eco1-own-checks)

# the grade's frozen pinout and outline are compared with release 1.1's layout
signoff-1-2: layout-1-2 layout-1-1
	@$(call signoff_part,signoff-1-2,$(SIGNOFF_CONFIG_133),$(SIGNOFF_OUT_133),build/signoff_133.log,grade-133-own-checks)

# release 1.4's frozen pinout and outline are compared with the grade's
# layout; its own checks run once, at 133 MHz, where its power is higher
signoff-1-4: layout-1-4 layout-1-2
	@$(call signoff_part,signoff-1-4,$(SIGNOFF_CONFIG_MEND_133),$(SIGNOFF_OUT_MEND_133),build/signoff_mend_133.log,mend-own-checks)

signoff-1-4-120: layout-1-4 layout-1-2
	@$(MEASURED) --label signoff-1-4-120 --summary $(MEASURE_DIR)/signoff-1-4-120.txt --output build/signoff_mend.log \
	    --folder $(SIGNOFF_OUT_MEND) $(SIGNOFF_SLOTS) -- signoff run $(SIGNOFF_CONFIG_MEND) --out $(SIGNOFF_OUT_MEND) -j $(SIGNOFF_JOBS); \
	status=$$?; $(SIGNOFF_SUMMARY) build/signoff_mend.log; exit $$status

# release 1.5 as 1.4: frozen parts against the grade, own checks at 133 MHz
signoff-1-5: layout-1-5 layout-1-2
	@$(call signoff_part,signoff-1-5,$(SIGNOFF_CONFIG_MEND2_133),$(SIGNOFF_OUT_MEND2_133),build/signoff_mend2_133.log,mend2-own-checks)

signoff-1-5-120: layout-1-5 layout-1-2
	@$(MEASURED) --label signoff-1-5-120 --summary $(MEASURE_DIR)/signoff-1-5-120.txt --output build/signoff_mend2.log \
	    --folder $(SIGNOFF_OUT_MEND2) $(SIGNOFF_SLOTS) -- signoff run $(SIGNOFF_CONFIG_MEND2) --out $(SIGNOFF_OUT_MEND2) -j $(SIGNOFF_JOBS); \
	status=$$?; $(SIGNOFF_SUMMARY) build/signoff_mend2.log; exit $$status

# release 1.6 as 1.5
signoff-1-6: layout-1-6 layout-1-2
	@$(call signoff_part,signoff-1-6,$(SIGNOFF_CONFIG_MEND3_133),$(SIGNOFF_OUT_MEND3_133),build/signoff_mend3_133.log,mend3-own-checks)

signoff-1-6-120: layout-1-6 layout-1-2
	@$(MEASURED) --label signoff-1-6-120 --summary $(MEASURE_DIR)/signoff-1-6-120.txt --output build/signoff_mend3.log \
	    --folder $(SIGNOFF_OUT_MEND3) $(SIGNOFF_SLOTS) -- signoff run $(SIGNOFF_CONFIG_MEND3) --out $(SIGNOFF_OUT_MEND3) -j $(SIGNOFF_JOBS); \
	status=$$?; $(SIGNOFF_SUMMARY) build/signoff_mend3.log; exit $$status

signoff-digests: layout-1-0 layout-1-1 layout-1-2 layout-1-4 layout-1-5 layout-1-6
	@$(MEASURED) --label release-digests --summary $(MEASURE_DIR)/release-digests.txt -- $(MAKE) release-digests

bench-extras:
	@$(MEASURED) --label bench-extras --summary $(MEASURE_DIR)/bench-extras.txt -- bash -c \
	    'status=0; for target in $(BENCH_EXTRAS); do $(MAKE) $$target > build/$$target.log 2>&1 \
	    && echo "pass  $$target" || { echo "FAIL  $$target (build/$$target.log)"; status=1; }; done; exit $$status'

# The measuring wrapper must fail a part during which the kernel killed a
# process for lack of memory: a stand-in count of kills that rises during
# the part must fail it, with its message.
measured_run_bad:
	@mkdir -p $(MEASURE_DIR)
	echo "oom_kill 0" > $(MEASURE_DIR)/vmstat_bad
	@if $(MEASURED) --label bad --summary $(MEASURE_DIR)/bad.txt --vmstat $(MEASURE_DIR)/vmstat_bad \
	    -- bash -c 'echo "oom_kill 1" > $(MEASURE_DIR)/vmstat_bad'; then \
	    echo "measured_run_bad: a part with a kill passed"; exit 1; fi
	grep -q 'FAIL: out of memory: the kernel killed 1 process' $(MEASURE_DIR)/bad.txt
	@echo "measured_run_bad: the part failed on the kill, as it must"

# The rebuilt releases must equal the layouts that were signed off, and the
# shared SDCs the ones they were signed off with. A change to a shared SDC
# needs the sign-off timing of both releases run again before its digest
# is updated.
RELEASE_DIGESTS = runs/release_digests.txt
release-digests:
	python3 scripts/release_digests.py $(RELEASE_DIGESTS) --release 1.0 --release 1.1 --release 1.2 --release 1.4 --release 1.5 --release 1.6

own-checks:
	@mkdir -p $(OWN_CHECKS_DIR)
	@status=0; \
	for check in $(OWN_CHECKS) $(OWN_BAD_CHECKS); do \
	    if $(MAKE) $$check > $(OWN_CHECKS_DIR)/$$check.log 2>&1; then \
	        echo "pass  $$check"; \
	    elif grep -q "^$$check " signoff/pending 2>/dev/null; then \
	        echo "open  $$check (signoff/pending)"; \
	    else \
	        echo "FAIL  $$check ($(OWN_CHECKS_DIR)/$$check.log)"; status=1; \
	    fi; \
	done; \
	exit $$status
