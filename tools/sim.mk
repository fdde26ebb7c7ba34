# gate-level simulations of the routed netlist
GATE_DIR ?= $(FLOW_BUILD)/gate
SCAN_SIM_DIR ?= $(FLOW_BUILD)/scan_sim
SCAN_REPORT ?= $(FLOW_BUILD)/global_place/scan_chains.rpt
GATE_SEED ?= 1
GATE_MODELS = $(GATE_DIR)/models/sg13g2_stdcell.v
GATE_SIM = $(SIM) sim -DFUNCTIONAL -nospecify -f $(GATE_DIR)/models.f --threads $(THREADS) --build-threads $(THREADS) --seed $(GATE_SEED)
GATE_SCRIPTS = tb/gate/netlist.py tb/gate/scan_map.py

# run-time copy of the kit's models, flop outputs delayed
$(GATE_MODELS): tb/gate/cell_models.py tb/gate/models.f
	python3 tb/gate/cell_models.py --out $(GATE_DIR)/models
	sed 's#^build/gate/#$(GATE_DIR)/#' tb/gate/models.f > $(GATE_DIR)/models.f

# the simulator's own continuation lines are left out of the summaries
GATE_SUMMARY = grep -v '^ *Time: '

.PHONY: four_state four_state_bad scan_sim scan_sim_bad

four_state: $(FINAL_NETLIST) $(GATE_MODELS) tb/gate/four_state_tb.sv tb/gate/models.f
	@start=$$(date +%s.%N); \
	$(GATE_SIM) $(FINAL_NETLIST) tb/gate/four_state_tb.sv --top four_state_tb +period_ns=$(CORE_PERIOD) \
	    > $(GATE_DIR)/four_state.log 2>&1; status=$$?; \
	$(GATE_SUMMARY) $(GATE_DIR)/four_state.log; \
	printf 'four_state: %.1f s, exit %d\n' "$$(echo "$$(date +%s.%N) - $$start" | bc)" $$status; \
	exit $$status

# spi_miso: its register is clocked by spi_sck alone, which idles here
four_state_bad: $(FINAL_NETLIST) $(GATE_MODELS) tb/gate/four_state_tb.sv tb/gate/models.f tb/gate/break_reset.py
	python3 tb/gate/break_reset.py $(FINAL_NETLIST) --port spi_miso --out $(GATE_DIR)/reset_cut.v
	@$(GATE_SIM) $(GATE_DIR)/reset_cut.v tb/gate/four_state_tb.sv --top four_state_tb +period_ns=$(CORE_PERIOD) \
	    > $(GATE_DIR)/four_state_bad.log 2>&1; status=$$?; \
	$(GATE_SUMMARY) $(GATE_DIR)/four_state_bad.log; \
	if [ $$status -ne 0 ] && grep -q 'four_state: FAIL' $(GATE_DIR)/four_state_bad.log \
	    && grep -q 'spi_miso .*unknown' $(GATE_DIR)/four_state_bad.log; then \
	    echo "four_state_bad: the check fails on the cut reset (exit $$status), as it must"; \
	else \
	    echo "four_state_bad: the check did not report the cut reset (exit $$status)"; exit 1; \
	fi

$(SCAN_SIM_DIR)/chains.svh: $(FINAL_NETLIST) $(GATE_SCRIPTS)
	python3 tb/gate/scan_map.py $(FINAL_NETLIST) --report $(SCAN_REPORT) --out $(SCAN_SIM_DIR)

# The dump stops with an x on every net, which would count as activity, so
# the file is cut at that point.
scan_sim: $(SCAN_SIM_DIR)/chains.svh $(GATE_MODELS) tb/gate/scan_sim_tb.sv tb/gate/models.f
	@rm -f $(SCAN_SIM_DIR)/shift.vcd
	@start=$$(date +%s.%N); \
	$(GATE_SIM) +incdir+$(SCAN_SIM_DIR) $(FINAL_NETLIST) tb/gate/scan_sim_tb.sv --top scan_sim_tb \
	    +seed=$(GATE_SEED) +vcd=$(SCAN_SIM_DIR)/shift.vcd > $(SCAN_SIM_DIR)/scan_sim.log 2>&1; status=$$?; \
	$(GATE_SUMMARY) $(SCAN_SIM_DIR)/scan_sim.log | grep -v '^mismatch: ' ; \
	grep -m 20 '^mismatch: ' $(SCAN_SIM_DIR)/scan_sim.log; \
	printf 'scan_sim: %.1f s, exit %d\n' "$$(echo "$$(date +%s.%N) - $$start" | bc)" $$status; \
	if [ -f $(SCAN_SIM_DIR)/shift.vcd ]; then \
	    sed -i '/^\$$dumpoff/,$$d' $(SCAN_SIM_DIR)/shift.vcd; \
	    awk '/^\$$timescale/ { unit = $$2 " " $$3 } /^#/ { if (first == "") first = substr($$0, 2); last = substr($$0, 2) } \
	        END { printf "vcd: %s, times %s to %s in units of %s\n", FILENAME, first, last, unit }' $(SCAN_SIM_DIR)/shift.vcd; \
	else \
	    echo "scan_sim: no $(SCAN_SIM_DIR)/shift.vcd"; status=1; \
	fi; \
	exit $$status

# the map of the good netlist is the reference that the broken one must miss
scan_sim_bad: $(SCAN_SIM_DIR)/chains.svh $(GATE_MODELS) tb/gate/scan_sim_tb.sv tb/gate/models.f tb/gate/break_chain.py
	python3 tb/gate/break_chain.py $(FINAL_NETLIST) --chain 5 --position 400 --out $(SCAN_SIM_DIR)/chain_broken.v
	@$(GATE_SIM) +incdir+$(SCAN_SIM_DIR) $(SCAN_SIM_DIR)/chain_broken.v tb/gate/scan_sim_tb.sv --top scan_sim_tb \
	    +seed=$(GATE_SEED) > $(SCAN_SIM_DIR)/scan_sim_bad.log 2>&1; status=$$?; \
	$(GATE_SUMMARY) $(SCAN_SIM_DIR)/scan_sim_bad.log | grep -v '^mismatch: '; \
	grep -m 5 '^mismatch: ' $(SCAN_SIM_DIR)/scan_sim_bad.log; \
	if [ $$status -ne 0 ] && grep -q 'scan_sim: FAIL' $(SCAN_SIM_DIR)/scan_sim_bad.log \
	    && grep -q '^mismatch: burst 1 load chain 5 ' $(SCAN_SIM_DIR)/scan_sim_bad.log; then \
	    echo "scan_sim_bad: the simulation fails on the broken link (exit $$status), as it must"; \
	else \
	    echo "scan_sim_bad: the simulation did not find the broken link (exit $$status)"; exit 1; \
	fi
