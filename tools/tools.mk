# synthesis, router, simulator and equivalence checker
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
CELL_LIBERTY = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# synthesis
$(SYNTH_NETLIST): tools/synth.tcl tools/cell_counts.awk $(RTL_FILES) $(SDC_FILES)
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_SDC=$(FUNC_SDC) SYNTH_SDC_LINKED="$(filter-out $(abspath $(SDC_DIR)),$(patsubst %/,%,$(sort $(dir $(realpath $(SDC_FILES))))))" SYNTH_SOURCES="$(RTL_FILES)" \
	SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" SYNTH_DEFINES="$(SYNTH_DEFINES)" SYNTH_THREADS=$(THREADS) \
	    $(SYNTH) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	awk -f tools/cell_counts.awk $(SYNTH_DIR)/cells.txt > $(SYNTH_DIR)/counts.txt
	grep -h 'FLOW-04[02]' $(SYNTH_DIR)/synth.log || true
	cat $(SYNTH_DIR)/counts.txt

# equivalence of EQ_NETLIST with the RTL
# The checker refuses inputs in its own folder and paths through links, so it
# runs in the real folder with its inputs one level below. The pads are read
# as the wires that their Liberty functions describe, since a box would cut
# the constants and the reset at the ports off from the core, and the copies
# of the synthesis stages get the same models. Where the RTL has an x, such
# as a read past the end of an array, the netlist may take any value there.
.PHONY: equivalence
equivalence: $(EQ_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQ_DIR)/in $(EQ_DIR)/*.yaml $(EQ_DIR)/*.log $(EQ_DIR)/*.json
	mkdir -p $(EQ_DIR)/in
	$(SYNTH) ref --top toulon_chip $(addprefix --lib ,$(CELL_LIBERTY)) --findings $(EQ_DIR)/in/findings.txt \
	    -o $(EQ_DIR)/in/ref.v $(RTL_FILES) tools/eq_pads.v tools/eq_supply_pads.v > $(EQ_DIR)/ref.log 2>&1 \
	    || { tail -n 20 $(EQ_DIR)/ref.log; exit 1; }
	cp $(EQ_NETLIST) $(EQ_DIR)/in/net.v
	cp tools/eq_pads.v $(EQ_DIR)/in/pads.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	for stage in $(EQ_DIR)/in/stages/*.v; do cat tools/eq_pads.v >> $$stage; done
	sed -e "s|@LIBERTY@|$(foreach file,$(CELL_LIBERTY),'$(file)',)|; s|,\]|]|" tools/eqcheck_job.yaml > $(EQ_DIR)/job.yaml
	$(if $(EQ_CONSTANTS),echo 'constants: $(EQ_CONSTANTS)' >> $(EQ_DIR)/job.yaml)
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/findings.txt; then \
	    sed -i 's/^golden_x: free/golden_x: dont_care/' $(EQ_DIR)/job.yaml; fi
	cd "$$(readlink -f $(EQ_DIR))" && $(EQUIV) --config job.yaml > run.log 2>&1; \
	    status=$$?; grep -h 'Verdict' run.log; exit $$status

# the last netlist of the flow, with scan stitched and so scan_en held low
.PHONY: eqcheck ci-eqcheck
eqcheck:
ifneq ($(wildcard flow/flow.mk),)
	$(MAKE) equivalence EQ_NETLIST=$(PLACED_NETLIST) EQ_CONSTANTS='{scan_en: 0}'
else
	$(MAKE) equivalence
endif

ci-eqcheck: eqcheck

CI_EQUIVALENCE = ci-eqcheck

# placed netlist for the equivalence check
$(PLACED_NETLIST): $(PLACED_DEF) tools/hooks/write_netlist.tcl
	mkdir -p $(dir $@)
	PLACED_DEF=$(PLACED_DEF) NETLIST_OUT=$@ $(PNR) -no_splash -exit tools/hooks/write_netlist.tcl > $@.log 2>&1 \
	    || { tail -n 20 $@.log; exit 1; }

# netlist of the routed design, for simulation and the hand-off
FINAL_DEF ?= $(FLOW_BUILD)/eco/toulon_chip.def
FINAL_NETLIST ?= $(FLOW_BUILD)/final/toulon_chip.v
.PHONY: final-netlist
final-netlist: $(FINAL_NETLIST)
$(FINAL_NETLIST): $(FINAL_DEF) tools/hooks/write_netlist.tcl
	mkdir -p $(dir $@)
	PLACED_DEF=$(FINAL_DEF) NETLIST_OUT=$@ $(PNR) -no_splash -exit tools/hooks/write_netlist.tcl > $@.log 2>&1 \
	    || { tail -n 20 $@.log; exit 1; }

# gate-level simulations
-include tools/sim.mk

# checks of the placed design, one session a mode
.PHONY: placed-checks
placed-checks: $(PLACED_DEF)
	mkdir -p $(CHECKS_DIR)
	rm -f $(CHECKS_DIR)/*.txt
	for mode in func shift capture; do \
	    PLACED_DEF=$(PLACED_DEF) CHECK_MODE=$$mode CHECKS_OUT=$(CHECKS_DIR)/$$mode.txt \
	        $(PNR) -no_splash -exit tools/hooks/placed_checks.tcl > $(CHECKS_DIR)/$$mode.log 2>&1 \
	        || { tail -n 20 $(CHECKS_DIR)/$$mode.log; exit 1; }; \
	done
	cat $(CHECKS_DIR)/*.txt
	test "$$(cat $(CHECKS_DIR)/*.txt | wc -l)" -eq 8
	! grep -qv ' 0$$' $(CHECKS_DIR)/*.txt
