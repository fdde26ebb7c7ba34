# The compact outline (release 1.3): release 1.1's function at 120 MHz on a
# smaller die. Its design file names 1.1's RTL and 1.0's SDCs, and every
# stage, check and view lands under its own build folder.
COMPACT_DESIGN = compact/toulon_chip_compact.json
COMPACT_DIR = build/compact
COMPACT = DESIGN_FILE=$(COMPACT_DESIGN) FLOW_BUILD=$(COMPACT_DIR) FLOW_SETTINGS=flow/compact.tcl
COMPACT_51_DIR = build/compact_51
COMPACT_51 = DESIGN_FILE=$(COMPACT_DESIGN) FLOW_BUILD=$(COMPACT_51_DIR) FLOW_SETTINGS=flow/compact_51.tcl \
	FLOW_NETLIST=$(COMPACT_DIR)/synth/toulon_chip.v

.PHONY: compact compact-trial
compact:
	$(MAKE) synth $(COMPACT)
	$(MAKE) gds final-netlist route_timing $(COMPACT)

# any target of the flow or the checks, as compact-TARGET, or compact-51-TARGET
# for the trial one step smaller
compact-51-%:
	$(MAKE) $* $(COMPACT_51)

compact-%:
	$(MAKE) $* $(COMPACT)

# Trial of both sizes: the synthesized netlist placed and routed globally
# at 52 and 51 steps, with the congestion map of each read by region.
compact-trial:
	$(MAKE) synth $(COMPACT)
	$(MAKE) -j 2 compact-trial_summary compact-51-trial_summary

# global route of the placed design, judged before the clock tree
$(eval $(call flow_stage,global_route,place,$(FLOW_BUILD)/place/toulon_chip.odb))

.PHONY: global_route congestion_map trial_summary
global_route: $(FLOW_BUILD)/global_route/toulon_chip.def

# The map comes from the open router's own global route of the placed DEF
# with the flow's layers and adjustments, since it is drawn from the
# router's gcell grid.
congestion_map: $(FLOW_BUILD)/congestion/congestion_map.txt
$(FLOW_BUILD)/congestion/congestion_map.txt: $(FLOW_BUILD)/place/toulon_chip.def flow/congestion_map.tcl scripts/congestion_map.py
	rm -rf $(FLOW_BUILD)/congestion
	mkdir -p $(FLOW_BUILD)/congestion
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_OUT=$(FLOW_BUILD)/congestion FLOW_THREADS=$(FLOW_THREADS) \
	    FLOW_SETTINGS=$(FLOW_SETTINGS) $(OPENROAD) -gui -no_init flow/congestion_map.tcl \
	    > $(FLOW_BUILD)/congestion/congestion_map.log 2>&1 \
	    || { tail -n 20 $(FLOW_BUILD)/congestion/congestion_map.log; exit 1; }
	python3 scripts/congestion_map.py --map $(FLOW_BUILD)/congestion/congestion.csv \
	    --regions $(FLOW_BUILD)/congestion/regions.txt --title $(FLOW_BUILD) \
	    --image $(FLOW_BUILD)/congestion/congestion.png > $@.part && mv $@.part $@

trial_summary: $(FLOW_BUILD)/global_route/toulon_chip.def $(FLOW_BUILD)/congestion/congestion_map.txt
	@echo "trial $(FLOW_BUILD)"
	@cat $(FLOW_BUILD)/floorplan/floorplan.rpt | head -5
	@grep -E "^(worst slack|tns)" $(FLOW_BUILD)/place/timing.rpt | sed 's/^/placed: /'
	@grep -E "^(worst slack|tns)" $(FLOW_BUILD)/global_route/global_route.rpt | sed 's/^/global route: /'
	@grep -E "GRT-9038|GRT-9011|GRT-0018|^Total " $(FLOW_BUILD)/global_route/global_route.log | tail -n 5
	@cat $(FLOW_BUILD)/congestion/congestion_map.txt

# The derivative's utilization range must refuse a layout outside it:
# release 1.0's placed design, at about 54%, under the derivative's settings.
.PHONY: compact_utilization_bad
compact_utilization_bad: $(PLACED_DEF)
	mkdir -p $(FLOW_BUILD)/flow_check
	FLOW_SETTINGS=flow/compact.tcl CHECK_DEF=$< $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	    > $(FLOW_BUILD)/flow_check/compact_utilization_bad.log 2>&1; status=$$?; \
	grep -E '^FAIL  utilization' $(FLOW_BUILD)/flow_check/compact_utilization_bad.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL  utilization:.*allowed 0.62 to 0.72' $(FLOW_BUILD)/flow_check/compact_utilization_bad.log; then \
	    echo "compact_utilization_bad: the derivative's range refuses 1.0's placed design, as it must"; \
	else \
	    echo "compact_utilization_bad: 1.0's placed design passed the derivative's range (exit $$status)"; exit 1; \
	fi
