# workload activity of the routed netlist for the functional IR drop
# The netlist runs from X with the kit's cell models and no delays. The
# bench runs once whole for its verdict, then again with the dump window.
WORKLOAD_VCD ?= $(FLOW_BUILD)/ir/func/workload.vcd
WORKLOAD_RUN ?= $(shell python3 -c 'import json; print([run for run in json.load(open("$(DESIGN_FILE)"))["bench"]["plusargs"] if run.startswith("+test=workload ")][0])')
WORKLOAD_FROM_NS ?= 70000
WORKLOAD_TO_NS ?= 90000
WORKLOAD_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["bench"]["files"]))')
WORKLOAD_MODELS = $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/verilog/$(macro).v) \
    $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
    $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
WORKLOAD_SIM = $(SIM) sim -f $(dir $(WORKLOAD_VCD))files.f -Itb --timescale 1ns/1ps -DFUNCTIONAL -nospecify \
    --threads $(THREADS) --seed 1 $(WORKLOAD_RUN) +period_ns=$(CORE_PERIOD)

$(WORKLOAD_VCD): $(FINAL_NETLIST) $(WORKLOAD_BENCH) tests/ir/workload_dump.sv tools/power_sim.mk
	mkdir -p $(dir $@)
	rm -f $@
	printf '%s\n' $(WORKLOAD_MODELS) $(FINAL_NETLIST) $(WORKLOAD_BENCH) tests/ir/workload_dump.sv > $(dir $@)files.f
	$(WORKLOAD_SIM) --top toulon_chip_tb > $(dir $@)workload.log 2>&1; \
	    grep -h 'FIGURE\|^BENCH' $(dir $@)workload.log; grep -q '^BENCH PASS' $(dir $@)workload.log
	$(WORKLOAD_SIM) --top toulon_chip_tb --top workload_dump +vcd=$@.part \
	    +dump_from_ns=$(WORKLOAD_FROM_NS) +dump_to_ns=$(WORKLOAD_TO_NS) > $(dir $@)workload_dump.log 2>&1; \
	    grep -h '^dump' $(dir $@)workload_dump.log; grep -q '^dump to' $(dir $@)workload_dump.log
	mv $@.part $@
