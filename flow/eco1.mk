# Release 1.1: the patched RTL applied to the routed 1.0 database as a
# functional ECO. Everything it builds stays under build/eco1, so that the
# 1.0 stages are never written.
ECO1_DIR = build/eco1
ECO1_DESIGN = eco/toulon_chip_eco1.json
ECO1_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_DESIGN)"))["files"]))' 2>/dev/null)
ECO1_SYNTH = $(ECO1_DIR)/synth/toulon_chip.v
ECO1_PATCH = $(ECO1_DIR)/cone/patch.tcl
ECO1_LAYOUT = $(ECO1_DIR)/layout
ECO1_DEF = $(ECO1_LAYOUT)/toulon_chip.def
ECO1_NETLIST = $(ECO1_DIR)/final/toulon_chip.v
ECO1_GDS = $(ECO1_DIR)/gds/toulon_chip.gds
ECO1_LIBERTY = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib) \
    $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib views/bondpad_70x70.lib

.PHONY: eco1 eco1-rtl-check eco1-synth eco1-layout eco1-timing eco1-gds eco1-netlist eco1-own-checks eco1-picture

# the patched copies must be the frozen RTL with the patch applied
eco1-rtl-check:
	rm -rf $(ECO1_DIR)/rtl_check
	mkdir -p $(ECO1_DIR)/rtl_check
	cp -r rtl $(ECO1_DIR)/rtl_check/
	cd $(ECO1_DIR)/rtl_check && patch -s -p1 < $(CURDIR)/eco/eco1.patch
	for file in eco/rtl/*.v; do \
	    cmp $$file $(ECO1_DIR)/rtl_check/rtl/$$(basename $$file) || { echo "eco1: $$file is not rtl plus eco/eco1.patch"; exit 1; }; \
	done
	@echo "eco1: the patched copies equal rtl/ with eco/eco1.patch"

# synthesis of the patched RTL, by the synthesis rule with the ECO's design file
eco1-synth: $(ECO1_SYNTH)
ifneq ($(SYNTH_DIR),$(ECO1_DIR)/synth)
$(ECO1_SYNTH): tools/synth.tcl tools/cell_counts.awk $(ECO1_RTL) $(SDC_FILES)
	$(MAKE) synth DESIGN_FILE=$(ECO1_DESIGN) SYNTH_DIR=$(ECO1_DIR)/synth
endif

# 1. changed cones, by simulation of both netlists
ECO1_BASE_NETLIST = build/final/toulon_chip.v
$(ECO1_PATCH): $(ECO1_SYNTH) $(ECO1_BASE_NETLIST) build/eco/toulon_chip.def flow/eco1_cone.py
	mkdir -p $(dir $@)
	python3 flow/eco1_cone.py --patched $(ECO1_SYNTH) --routed $(ECO1_BASE_NETLIST) --def build/eco/toulon_chip.def \
	    $(addprefix --liberty ,$(ECO1_LIBERTY)) --out $@ > $(dir $@)cone.log; \
	    status=$$?; cat $(dir $@)cone.log; exit $$status

# 2 to 8. edits, placement, clock, scan, routing and fill on the routed database
eco1-layout: $(ECO1_DEF)
$(ECO1_DEF) $(ECO1_LAYOUT)/toulon_chip.odb &: $(ECO1_PATCH) build/eco/toulon_chip.odb flow/eco1.tcl $(FLOW_COMMON) flow/scan.tcl build/global_place/scan_chains.rpt
	rm -rf $(ECO1_LAYOUT)
	mkdir -p $(ECO1_LAYOUT)
	FLOW_THREADS=$(FLOW_THREADS) FLOW_SDC=constraints/func.sdc FLOW_IN=build/eco FLOW_OUT=$(ECO1_LAYOUT) \
	ECO_PATCH=$(ECO1_PATCH) ECO_SCAN_REPORT_IN=build/global_place/scan_chains.rpt \
	    $(PNR) -exit flow/eco1.tcl > $(ECO1_LAYOUT)/eco1.log 2>&1 || { tail -n 30 $(ECO1_LAYOUT)/eco1.log; exit 1; }
	cat $(ECO1_LAYOUT)/eco1.rpt

# every mode at both corners, on extracted wires
eco1-timing: $(ECO1_LAYOUT)/toulon_chip.odb flow/timing_report.tcl
	for mode in $(TIMING_MODES); do for corner in $(TIMING_CORNERS); do \
	    FLOW_THREADS=$(FLOW_THREADS) FLOW_IN=$(ECO1_LAYOUT) REPORT_MODE=$$mode REPORT_CORNER=$$corner \
	    REPORT_PARASITICS=extracted REPORT_OUT=$(ECO1_LAYOUT)/timing_$${mode}_$$corner.txt \
	        $(PNR) -exit flow/timing_report.tcl > $(ECO1_LAYOUT)/timing_$${mode}_$$corner.log 2>&1 \
	        || { tail -n 20 $(ECO1_LAYOUT)/timing_$${mode}_$$corner.log; exit 1; }; \
	done; done
	grep -H 'wns' $(ECO1_LAYOUT)/timing_*_*.txt

eco1-netlist: $(ECO1_NETLIST)
$(ECO1_NETLIST): $(ECO1_DEF) tools/hooks/write_netlist.tcl
	mkdir -p $(dir $@)
	PLACED_DEF=$(ECO1_DEF) NETLIST_OUT=$@ $(PNR) -no_splash -exit tools/hooks/write_netlist.tcl > $@.log 2>&1 \
	    || { tail -n 20 $@.log; exit 1; }

# layout stream, seal ring and fill as for 1.0
eco1-gds: $(ECO1_GDS)
$(ECO1_GDS): $(ECO1_DEF) scripts/stream_gds.py scripts/fill_feol.py scripts/fill_metal.py
	rm -rf $(dir $@)
	mkdir -p $(dir $@)
	$(KIT_KLAYOUT_ENV) $(KLAYOUT) -n sg13g2 -zz -r scripts/stream_gds.py -rd design=$< \
	    -rd lefs="$(GDS_LEFS)" -rd layouts="$(GDS_LAYOUTS)" -rd layer_map=$(KIT_KLAYOUT)/tech/sg13g2.map \
	    -rd output=$(dir $@)streamed.gds > $(dir $@)stream.log 2>&1 || { tail -n 20 $(dir $@)stream.log; exit 1; }
	! grep -q 'cells without layout' $(dir $@)stream.log
	die=$$(awk '/^DIEAREA/ {print ($$7 - $$3) / 1000; exit}' $<); \
	$(KIT_KLAYOUT_ENV) $(KLAYOUT) -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py -rd width=$$die -rd height=$$die \
	    -rd input=$(dir $@)streamed.gds -rd output=$(dir $@)sealed.gds > $(dir $@)sealring.log 2>&1 \
	    || { tail -n 20 $(dir $@)sealring.log; exit 1; }
	$(KIT_KLAYOUT_ENV) $(KLAYOUT) -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/filler.py -rd no_activ \
	    -rd output_file=$(dir $@)metal_fill.gds $(dir $@)sealed.gds > $(dir $@)filler.log 2>&1 \
	    || { tail -n 20 $(dir $@)filler.log; exit 1; }
	$(KLAYOUT) -zz -r scripts/fill_feol.py -rd input=$(dir $@)metal_fill.gds -rd output=$(dir $@)feol_fill.gds \
	    > $(dir $@)fill_feol.log 2>&1 || { tail -n 20 $(dir $@)fill_feol.log; exit 1; }
	$(KLAYOUT) -zz -r scripts/fill_metal.py -rd input=$(dir $@)feol_fill.gds -rd output=$@ \
	    > $(dir $@)fill_metal.log 2>&1 || { tail -n 20 $(dir $@)fill_metal.log; exit 1; }
	rm -f $(dir $@)streamed.gds $(dir $@)sealed.gds $(dir $@)metal_fill.gds $(dir $@)feol_fill.gds

eco1: eco1-layout eco1-netlist eco1-gds eco1-timing

# the project's own layout checks on the ECO layout, in folders of its own
ECO1_CHECK_VARIABLES = ROUTED_CHECK_DEF=$(ECO1_DEF) CHECK_DEF=$(ECO1_DEF) CHECK_GDS=$(ECO1_GDS) LAYOUT_CHECKS=$(ECO1_DIR)/checks \
    FINAL_DEF=$(ECO1_DEF) FINAL_NETLIST=$(ECO1_NETLIST) SCAN_SIM_DIR=$(ECO1_DIR)/scan_sim \
    SCAN_REPORT=$(ECO1_LAYOUT)/scan_chains.rpt IR_DEF=$(ECO1_DEF) IR_DIR=$(ECO1_DIR)/ir PAD_DEF=$(ECO1_DEF) \
    SHIFT_VCD=$(ECO1_DIR)/scan_sim/shift.vcd WORKLOAD_VCD=$(ECO1_DIR)/ir/func/workload.vcd \
    GATE_DIR=$(ECO1_DIR)/gate OWN_CHECKS_DIR=$(ECO1_DIR)/own_checks
eco1-own-checks: $(ECO1_DEF) $(ECO1_NETLIST) $(ECO1_GDS)
	$(MAKE) own-checks $(ECO1_CHECK_VARIABLES)

# pictures of the ECO layout with the new cells marked, the die and the
# changed region
eco1-picture: doc/layout_eco1.png
doc/layout_eco1.png: $(ECO1_DEF) scripts/eco_picture.py
	python3 scripts/eco_picture.py --def $< --start-def build/eco/toulon_chip.def --report $(ECO1_LAYOUT)/eco1.rpt \
	    $(addprefix --lef ,$(GDS_LEFS)) --out $@
	python3 scripts/eco_picture.py --def $< --start-def build/eco/toulon_chip.def --report $(ECO1_LAYOUT)/eco1.rpt \
	    $(addprefix --lef ,$(GDS_LEFS)) --area 770,680,1270,1220 --size 1000 --out doc/layout_eco1_region.png

# hand-off views of the ECO layout, as for 1.0
ECO1_HANDOFF_DIR = $(ECO1_DIR)/handoff
.PHONY: eco1-handoff
eco1-handoff: $(ECO1_GDS) $(ECO1_LAYOUT)/toulon_chip.odb flow/handoff.tcl
	rm -rf $(ECO1_HANDOFF_DIR)
	mkdir -p $(ECO1_HANDOFF_DIR)
	for corner in slow typ fast; do \
	    FLOW_THREADS=$(FLOW_THREADS) FLOW_IN=$(ECO1_LAYOUT) HANDOFF_CORNER=$$corner HANDOFF_OUT=$(ECO1_HANDOFF_DIR) \
	        $(PNR) -exit flow/handoff.tcl > $(ECO1_HANDOFF_DIR)/handoff_$$corner.log 2>&1 \
	        || { tail -n 20 $(ECO1_HANDOFF_DIR)/handoff_$$corner.log; exit 1; }; \
	done
	cp $(ECO1_GDS) constraints/*.sdc $(ECO1_HANDOFF_DIR)/
	ls -l $(ECO1_HANDOFF_DIR)
