# static IR drop per mode at 1.25 times its own load
IR_THREADS ?= 4
IR_DEF ?= $(FLOW_BUILD)/eco/toulon_chip.def
IR_DIR ?= $(FLOW_BUILD)/ir
WORKLOAD_VCD ?= $(IR_DIR)/func/workload.vcd
SHIFT_VCD ?= $(FLOW_BUILD)/scan_sim/shift.vcd
SHIFT_SCOPE ?=
IR_INPUTS = scripts/ir_drop.tcl flow/settings.tcl $(SDC_FILES)

# mode, layout, activity, scope, folder
ir_run = mkdir -p $(5) && IR_THREADS=$(IR_THREADS) IR_MODE=$(1) IR_DEF=$(2) IR_VCD=$(3) IR_SCOPE=$(4) IR_OUT=$(5) \
    $(OPENROAD) -no_init -exit scripts/ir_drop.tcl > $(5)/ir_drop.log 2>&1; status=$$?; \
    grep -E '^(PASS|FAIL|mode|power|activity|run time|  worst|  pad)' $(5)/ir_drop.log; \
    grep -m 5 '^\[ERROR' $(5)/ir_drop.log

.PHONY: ir_func ir_shift ir_bad
ir_func: $(WORKLOAD_VCD) $(IR_DEF) $(IR_INPUTS)
	@$(call ir_run,func,$(IR_DEF),$(WORKLOAD_VCD),,$(IR_DIR)/func); exit $$status

# The scan simulation writes the shift activity. The check fails without
# it, and on a file older than the layout, whose nets may have other names.
ir_shift: $(IR_DEF) $(IR_INPUTS)
	@if [ -f $(SHIFT_VCD) ] && [ $(IR_DEF) -nt $(SHIFT_VCD) ]; then \
	    echo "FAIL shift: $(SHIFT_VCD) is older than $(IR_DEF)"; exit 1; fi
	@$(call ir_run,shift,$(IR_DEF),$(SHIFT_VCD),$(SHIFT_SCOPE),$(IR_DIR)/shift); exit $$status

# Each bad input must make the check fail for its own reason: a ring left
# with one pad connection on each net, a missing activity file, and a scope
# that holds no net of the chip.
ir_bad: $(WORKLOAD_VCD) $(IR_DEF) $(IR_INPUTS) tests/ir/weaken_grid.tcl
	@mkdir -p $(IR_DIR)/bad
	@IR_DEF=$(IR_DEF) WEAK_DEF=$(IR_DIR)/bad/toulon_chip.def \
	    $(OPENROAD) -no_init -exit tests/ir/weaken_grid.tcl > $(IR_DIR)/bad/weaken.log 2>&1 \
	    || { tail -n 20 $(IR_DIR)/bad/weaken.log; exit 1; }
	@grep '^V[DS][DS]: removed' $(IR_DIR)/bad/weaken.log
	@$(call ir_run,func,$(IR_DIR)/bad/toulon_chip.def,$(WORKLOAD_VCD),,$(IR_DIR)/bad/grid); \
	if [ $$status -eq 1 ] && grep -q '^FAIL V[DS][DS]: ' $(IR_DIR)/bad/grid/ir_drop.log; then \
	    echo "ir_bad: the weakened grid fails the check, as it must"; \
	else \
	    echo "ir_bad: the weakened grid was not failed on its drop (exit $$status)"; exit 1; \
	fi
	@$(call ir_run,func,$(IR_DEF),$(IR_DIR)/bad/none.vcd,,$(IR_DIR)/bad/missing); \
	if [ $$status -eq 1 ] && grep -q '^FAIL func: no activity file' $(IR_DIR)/bad/missing/ir_drop.log; then \
	    echo "ir_bad: a missing activity file fails the check, as it must"; \
	else \
	    echo "ir_bad: a missing activity file was not failed (exit $$status)"; exit 1; \
	fi
	@$(call ir_run,func,$(IR_DEF),$(WORKLOAD_VCD),toulon_chip_tb,$(IR_DIR)/bad/scope); \
	if [ $$status -eq 1 ] && grep -q '^FAIL func: .* of the nets took activity' $(IR_DIR)/bad/scope/ir_drop.log; then \
	    echo "ir_bad: activity at the wrong scope fails the check, as it must"; \
	else \
	    echo "ir_bad: activity at the wrong scope was not failed (exit $$status)"; exit 1; \
	fi

# every core supply pad joined to the core ring by straps of its own
PAD_DEF ?= $(IR_DEF)
CUT_PAD ?= u_pad_vss_north_1

.PHONY: pad_straps pad_straps_bad ir_pictures
pad_straps: $(PAD_DEF) scripts/pad_straps.tcl flow/settings.tcl
	@mkdir -p $(IR_DIR)
	@CHECK_DEF=$(PAD_DEF) $(OPENROAD) -no_init -exit scripts/pad_straps.tcl > $(IR_DIR)/pad_straps.log 2>&1; \
	    status=$$?; grep -E '^(pass|FAIL) |^pad straps|^\[ERROR' $(IR_DIR)/pad_straps.log; exit $$status

# one pad's straps cut away: that pad alone must fail
pad_straps_bad: $(PAD_DEF) scripts/pad_straps.tcl flow/settings.tcl tests/ir/cut_pad_strap.tcl
	@mkdir -p $(IR_DIR)/bad
	@IR_DEF=$(PAD_DEF) CUT_PAD=$(CUT_PAD) CUT_DEF=$(IR_DIR)/bad/pad_cut.def \
	    $(OPENROAD) -no_init -exit tests/ir/cut_pad_strap.tcl > $(IR_DIR)/bad/pad_cut.log 2>&1 \
	    || { tail -n 20 $(IR_DIR)/bad/pad_cut.log; exit 1; }
	@grep 'removed' $(IR_DIR)/bad/pad_cut.log
	@CHECK_DEF=$(IR_DIR)/bad/pad_cut.def $(OPENROAD) -no_init -exit scripts/pad_straps.tcl > $(IR_DIR)/bad/pad_straps.log 2>&1; \
	status=$$?; grep -E '^FAIL |^pad straps' $(IR_DIR)/bad/pad_straps.log; \
	if [ $$status -eq 1 ] && [ "$$(grep -c '^FAIL ' $(IR_DIR)/bad/pad_straps.log)" -eq 1 ] \
	    && grep -q '^FAIL $(CUT_PAD) ' $(IR_DIR)/bad/pad_straps.log; then \
	    echo "pad_straps_bad: $(CUT_PAD) without its straps fails the check, as it must"; \
	else \
	    echo "pad_straps_bad: the cut pad was not failed alone (exit $$status)"; exit 1; \
	fi

# maps of the drop per mode, drawn from the results of both checks
KLAYOUT ?= klayout
ir_pictures: ir_func ir_shift scripts/ir_map.py
	@for mode in func shift; do \
	    $(KLAYOUT) -zz -r scripts/ir_map.py -rd results=$(IR_DIR)/$$mode -rd design=$(IR_DEF) -rd mode=$$mode \
	        -rd output=doc/ir_$$mode.png > $(IR_DIR)/$$mode/ir_map.log 2>&1 || { tail -n 20 $(IR_DIR)/$$mode/ir_map.log; exit 1; }; \
	    echo "wrote doc/ir_$$mode.png"; \
	done
