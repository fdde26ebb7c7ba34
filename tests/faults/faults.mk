# The shift sequencer returns to group 0 whenever scan_en is 0. A copy of
# the RTL whose sequencer keeps its phase instead must fail the resets run
# on the sequencer check.
SEQUENCER_BAD_DIR ?= build/sequencer_bad

.PHONY: sequencer_bad
sequencer_bad:
	rm -rf $(SEQUENCER_BAD_DIR)
	mkdir -p $(SEQUENCER_BAD_DIR)
	cp -r rtl $(SEQUENCER_BAD_DIR)/rtl
	patch -s -p1 -d $(SEQUENCER_BAD_DIR) < tests/faults/sequencer_group0.patch
	python3 -c 'import json, sys; design = json.load(open("design.json")); design["files"] = [sys.argv[1] + "/" + name for name in design["files"]]; json.dump(design, open(sys.argv[1] + "/design.json", "w"), indent=2)' $(SEQUENCER_BAD_DIR)
	if DESIGN=$(SEQUENCER_BAD_DIR)/design.json OUT=$(SEQUENCER_BAD_DIR)/tb tb/run.sh '+test=resets +seed=11'; then \
	    echo "sequencer_bad: the broken sequencer passed"; exit 1; fi
	grep -q 'shift sequencer: a group [1-3] pin changed .* on a shift edge of phase' $(SEQUENCER_BAD_DIR)/tb/run.*.log || { echo "sequencer_bad: failed, but not on the shift sequencer check"; exit 1; }
	@echo "sequencer_bad: failed as it must, on the shift sequencer check"

# The runs that check resets, from random flop and memory states and from
# all ones. Every start also clears the flops through the test bypass first
# (+power_up_clear), which the simulator needs to clear a flop whose reset
# is low from time zero.
RESETS_RANDOM_DIR ?= build/resets_random
RESETS_RANDOM_STARTS ?= 1 2 3 4 5 6 7 8
RESETS_RANDOM_RUNS = $(foreach start,$(RESETS_RANDOM_STARTS),\
	'+test=registers +seed=10 +power_up_clear +verilator+rand+reset+2 +verilator+seed+$(start)' \
	'+test=resets +seed=11 +power_up_clear +verilator+rand+reset+2 +verilator+seed+$(start)') \
	'+test=registers +seed=10 +power_up_clear +verilator+rand+reset+1' \
	'+test=resets +seed=11 +power_up_clear +verilator+rand+reset+1'

.PHONY: resets_random
resets_random:
	rm -rf $(RESETS_RANDOM_DIR)
	OUT=$(RESETS_RANDOM_DIR) tb/run.sh $(RESETS_RANDOM_RUNS)
