# sign-off checks of the routed layout, each with a broken copy that it must fail
LAYOUT_CHECKS ?= $(FLOW_BUILD)/checks
CHECK_DEF ?= $(FLOW_BUILD)/eco/toulon_chip.def
CHECK_GDS ?= $(FLOW_BUILD)/gds/toulon_chip.gds
CHECK_JOBS ?= 4
CHECK_CELL_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
OPENROAD ?= openroad
PYTHON_EXE ?= python3

.PHONY: clock_check clock_check_bad hold_share hold_share_bad utilization utilization_bad tm2_spacing tm2_spacing_bad

# $(1) script, $(2) layout, $(3) output name: prints the report and leaves
# the script's status
layout_check = CHECK_DEF=$(2) CHECK_REPORT=$(3).txt $(OPENROAD) -no_init -exit scripts/$(1).tcl > $(3).log 2>&1; \
    status=$$?; cat $(3).txt 2>/dev/null || tail -n 20 $(3).log; (exit $$status)

# clock figures: one extraction, then one session a mode and corner
CLOCK_SESSIONS = func:slow func:fast shift:slow shift:fast capture:slow capture:fast
CLOCK_SESSION = mode=$${1%:*}; corner=$${1\#*:}; \
    CHECK_DEF=$(2)/routed.def CHECK_SPEF=$(2)/extracted.spef CHECK_MODE=$$mode CHECK_CORNER=$$corner \
    CHECK_REPORT=$(2)/$${mode}_$$corner.txt $(OPENROAD) -no_init -exit scripts/clock_check.tcl \
    > $(2)/$${mode}_$$corner.log 2>&1

# $(1) layout, $(2) folder: the reports of every session in $(2)/clock_check.txt
# Every session reads one copy of the layout, which may be rebuilt meanwhile.
define clock_check_run
rm -rf $(2)
mkdir -p $(2)
cp $(1) $(2)/routed.def
CHECK_EXTRACT=1 CHECK_DEF=$(2)/routed.def CHECK_SPEF=$(2)/extracted.spef $(OPENROAD) -no_init -exit scripts/clock_check.tcl \
    > $(2)/extract.log 2>&1 || { tail -n 20 $(2)/extract.log; exit 1; }
printf '%s\n' $(CLOCK_SESSIONS) | xargs -P $(CHECK_JOBS) -n 1 sh -c '$(CLOCK_SESSION)' session || true
for session in $(CLOCK_SESSIONS); do \
    name=$(2)/$$(echo $$session | tr : _); \
    if [ -s $$name.txt ]; then cat $$name.txt; else echo "$$session no report, see $$name.log"; fi; \
done > $(2)/clock_check.txt
endef

clock_check: $(CHECK_DEF)
	$(call clock_check_run,$<,$(LAYOUT_CHECKS)/clock)
	cat $(LAYOUT_CHECKS)/clock/clock_check.txt
	test $$(grep -c ' clock check: all passed$$' $(LAYOUT_CHECKS)/clock/clock_check.txt) -eq $(words $(CLOCK_SESSIONS))

# one flop behind four delay cells and one sram behind one: every session
# must fail the skew to the flop, and func and capture the sram's margin
clock_check_bad: $(CHECK_DEF)
	mkdir -p $(LAYOUT_CHECKS)
	python3 tests/layout_checks/clock_delay_def.py $< $(LAYOUT_CHECKS)/clock_delay.def | tee $(LAYOUT_CHECKS)/clock_delay.txt
	$(call clock_check_run,$(LAYOUT_CHECKS)/clock_delay.def,$(LAYOUT_CHECKS)/clock_bad)
	grep ' FAIL ' $(LAYOUT_CHECKS)/clock_bad/clock_check.txt
	report=$(LAYOUT_CHECKS)/clock_bad/clock_check.txt; \
	flop=$$(awk 'NR == 1 {print $$1}' $(LAYOUT_CHECKS)/clock_delay.txt); \
	sram=$$(awk -F / 'NR == 2 {print $$1}' $(LAYOUT_CHECKS)/clock_delay.txt); \
	skews=$$(grep -F "$$flop/CLK" $$report | grep -c '^[a-z]* [a-z]* skew .* FAIL '); \
	margins=$$(grep -c "^[a-z]* [a-z]* sram $$sram .* FAIL " $$report); \
	echo "$$skews of $(words $(CLOCK_SESSIONS)) sessions fail the skew to $$flop"; \
	echo "$$margins of $(words $(filter-out shift:%,$(CLOCK_SESSIONS))) sessions fail the margin of $$sram"; \
	test $$skews -eq $(words $(CLOCK_SESSIONS)) && test $$margins -eq $(words $(filter-out shift:%,$(CLOCK_SESSIONS)))

# hold buffers against the standard-cell area
hold_share: $(CHECK_DEF)
	mkdir -p $(LAYOUT_CHECKS)
	$(call layout_check,hold_share,$<,$(LAYOUT_CHECKS)/hold_share)

hold_share_bad: $(CHECK_DEF)
	mkdir -p $(LAYOUT_CHECKS)
	python3 tests/layout_checks/area_def.py hold $< $(LAYOUT_CHECKS)/hold_over.def --lef $(CHECK_CELL_LEF) --fraction 0.10
	$(call layout_check,hold_share,$(LAYOUT_CHECKS)/hold_over.def,$(LAYOUT_CHECKS)/hold_over); \
	    test $$? -eq 1 && grep -q '^hold share .* FAIL$$' $(LAYOUT_CHECKS)/hold_over.txt

# cells and srams over the core, against the floorplan's range
utilization: $(CHECK_DEF)
	mkdir -p $(LAYOUT_CHECKS)
	$(call layout_check,utilization,$<,$(LAYOUT_CHECKS)/utilization)

# a core cut to 70% of its height, and delay cells over 15% of the core
utilization_bad: $(CHECK_DEF)
	mkdir -p $(LAYOUT_CHECKS)
	python3 tests/layout_checks/area_def.py rows $< $(LAYOUT_CHECKS)/utilization_rows.def --lef $(CHECK_CELL_LEF) --fraction 0.70
	python3 tests/layout_checks/area_def.py cells $< $(LAYOUT_CHECKS)/utilization_cells.def --lef $(CHECK_CELL_LEF) --fraction 0.15
	for copy in rows cells; do \
	    $(call layout_check,utilization,$(LAYOUT_CHECKS)/utilization_$$copy.def,$(LAYOUT_CHECKS)/utilization_$$copy); \
	    test $$? -eq 1 && grep -q '^utilization .* FAIL$$' $(LAYOUT_CHECKS)/utilization_$$copy.txt || exit 1; \
	done

# TM2.bR on the final layout, fill included
tm2_spacing: $(CHECK_GDS)
	mkdir -p $(LAYOUT_CHECKS)
	$(PYTHON_EXE) scripts/tm2_spacing.py $< > $(LAYOUT_CHECKS)/tm2_spacing.txt; \
	    status=$$?; cat $(LAYOUT_CHECKS)/tm2_spacing.txt; exit $$status

# small layouts on both sides of each limit of the rule
tm2_spacing_bad:
	rm -rf $(LAYOUT_CHECKS)/tm2_cases
	mkdir -p $(LAYOUT_CHECKS)/tm2_cases
	$(PYTHON_EXE) tests/layout_checks/tm2_cases.py $(LAYOUT_CHECKS)/tm2_cases > $(LAYOUT_CHECKS)/tm2_cases/cases.txt
	passed=0; failed=0; \
	while read -r name expected; do \
	    $(PYTHON_EXE) scripts/tm2_spacing.py $(LAYOUT_CHECKS)/tm2_cases/$$name.gds > $(LAYOUT_CHECKS)/tm2_cases/$$name.txt; \
	    status=$$?; \
	    case $$expected:$$status in \
	        fail:1 | pass:0) result=ok; passed=$$((passed + 1)) ;; \
	        *) result=wrong; failed=$$((failed + 1)) ;; \
	    esac; \
	    echo "$$result $$name: $$expected expected, $$(tail -n 1 $(LAYOUT_CHECKS)/tm2_cases/$$name.txt)"; \
	done < $(LAYOUT_CHECKS)/tm2_cases/cases.txt; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
