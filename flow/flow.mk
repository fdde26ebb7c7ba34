FLOW_THREADS ?= 8
FLOW_NETLIST ?= build/synth/toulon_chip.v
FLOW_SDC ?= constraints/func.sdc
OPENROAD ?= openroad

FLOW_COMMON = flow/settings.tcl flow/setup.tcl
FLOW_ENV = FLOW_THREADS=$(FLOW_THREADS) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC)

# stage: script, input stage, extra prerequisites
define flow_stage
build/$(1)/toulon_chip.odb build/$(1)/toulon_chip.def &: flow/$(1).tcl $(FLOW_COMMON) $(3)
	rm -rf build/$(1)
	mkdir -p build/$(1)
	$(FLOW_ENV) FLOW_OUT=build/$(1) $(if $(2),FLOW_IN=build/$(2)) \
	    $(PNR) -exit flow/$(1).tcl > build/$(1)/$(1).log 2>&1 \
	    || { tail -n 30 build/$(1)/$(1).log; exit 1; }
endef

$(eval $(call flow_stage,floorplan,,$(FLOW_NETLIST) flow/pad_ring.tcl flow/macros.tcl flow/scan.tcl))
$(eval $(call flow_stage,power_grid,floorplan,build/floorplan/toulon_chip.odb))
$(eval $(call flow_stage,global_place,power_grid,build/power_grid/toulon_chip.odb flow/scan.tcl $(FLOW_SDC)))
$(eval $(call flow_stage,place,global_place,build/global_place/toulon_chip.odb $(FLOW_SDC)))
$(eval $(call flow_stage,trial_route,place,build/place/toulon_chip.odb))

.PHONY: floorplan power_grid global_place place trial_route layout_picture check_floorplan check_floorplan_bad
floorplan: build/floorplan/toulon_chip.def
power_grid: build/power_grid/toulon_chip.def
global_place: build/global_place/toulon_chip.def
place: build/place/toulon_chip.def

# the rotated strips' pins and supplies after routing
trial_route: build/trial_route/macro_access.rpt
build/trial_route/macro_access.rpt: build/trial_route/toulon_chip.def flow/macro_access.tcl flow/macros.tcl
	FLOW_DEF=$< FLOW_REPORT=$@.part $(OPENROAD) -no_init -exit flow/macro_access.tcl \
	    > build/trial_route/macro_access.log 2>&1; status=$$?; cat $@.part; \
	    if [ $$status -eq 0 ]; then mv $@.part $@; else exit 1; fi

layout_picture: doc/layout_placed.png doc/layout_routed.png
doc/layout_placed.png: build/place/toulon_chip.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_IMAGE=$@ FLOW_RESOLUTION=3.6 \
	    $(OPENROAD) -no_init -exit flow/picture.tcl > build/place/picture.log 2>&1 \
	    || { tail -n 20 build/place/picture.log; exit 1; }
doc/layout_routed.png: build/eco/toulon_chip.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_IMAGE=$@ FLOW_RESOLUTION=3.6 \
	    $(OPENROAD) -no_init -exit flow/picture.tcl > build/eco/picture.log 2>&1 \
	    || { tail -n 20 build/eco/picture.log; exit 1; }

check_floorplan: build/place/toulon_chip.def
	CHECK_DEF=$< $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > build/place/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(pass|FAIL) |^floorplan check' build/place/check_floorplan.log; exit $$status

# the same check on the routed layout, whose chains pass hold and repair buffers
.PHONY: check_routed
ROUTED_CHECK_DEF ?= build/eco/toulon_chip.def
check_routed: $(ROUTED_CHECK_DEF)
	CHECK_DEF=$< $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(dir $<)check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(pass|FAIL) |^floorplan check' $(dir $<)check_floorplan.log; exit $$status

check_floorplan_bad: build/place/toulon_chip.def
	OPENROAD="$(OPENROAD)" tests/flow_check/bad_inputs.sh $< build/flow_check

# clock tree and routing
$(eval $(call flow_stage,clock,place,build/place/toulon_chip.odb flow/modes.tcl $(SDC_FILES)))
$(eval $(call flow_stage,route,clock,build/clock/toulon_chip.odb flow/modes.tcl $(SDC_FILES)))

# the last violations mended on the routed database, which is the layout from here on
$(eval $(call flow_stage,eco,route,build/route/toulon_chip.odb flow/modes.tcl $(SDC_FILES)))

.PHONY: clock route eco route_timing gds
clock: build/clock/toulon_chip.def
route: build/route/toulon_chip.def
eco: build/eco/toulon_chip.def

# slack and clock figures of the routed design, one session a mode and corner
TIMING_MODES = func shift capture
TIMING_CORNERS = slow fast
route_timing: build/eco/toulon_chip.odb flow/timing_report.tcl
	for mode in $(TIMING_MODES); do for corner in $(TIMING_CORNERS); do \
	    FLOW_THREADS=$(FLOW_THREADS) FLOW_IN=build/eco REPORT_MODE=$$mode REPORT_CORNER=$$corner \
	    REPORT_PARASITICS=extracted REPORT_OUT=build/eco/timing_$${mode}_$$corner.txt \
	        $(PNR) -exit flow/timing_report.tcl > build/eco/timing_$${mode}_$$corner.log 2>&1 \
	        || { tail -n 20 build/eco/timing_$${mode}_$$corner.log; exit 1; }; \
	done; done
	cat build/eco/timing_*_*.txt

# layout: the kit's cells, srams, pads and seal ring, then fill
KLAYOUT ?= klayout
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_REF_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
GDS_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
GDS_LEFS = $(addprefix $(PLATFORM_LEF)/,sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef) \
    $(foreach macro,$(GDS_MACROS),$(KIT_REF_DIR)/sg13g2_sram/lef/$(macro).lef)
GDS_LAYOUTS = $(KIT_REF_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT_REF_DIR)/sg13g2_io/gds/sg13g2_io.gds \
    $(FLOW_HOME)/platforms/ihp-sg13g2/gds/bondpad_70x70.gds \
    $(foreach macro,$(GDS_MACROS),$(KIT_REF_DIR)/sg13g2_sram/gds/$(macro).gds)
KIT_KLAYOUT_ENV = KLAYOUT_PATH=$(KIT_KLAYOUT) PDK=ihp-sg13g2

# Activ, GatPoly and a denser metal fill are the project's own. The kit's
# Activ fill is slow on large dies, and its metal fill leaves the routed
# core under the local density limit.
gds: build/gds/toulon_chip.gds
build/gds/toulon_chip.gds: build/eco/toulon_chip.def scripts/stream_gds.py scripts/fill_feol.py scripts/fill_metal.py
	rm -rf build/gds
	mkdir -p build/gds
	$(KIT_KLAYOUT_ENV) $(KLAYOUT) -n sg13g2 -zz -r scripts/stream_gds.py -rd design=$< \
	    -rd lefs="$(GDS_LEFS)" -rd layouts="$(GDS_LAYOUTS)" -rd layer_map=$(KIT_KLAYOUT)/tech/sg13g2.map \
	    -rd output=build/gds/streamed.gds > build/gds/stream.log 2>&1 || { tail -n 20 build/gds/stream.log; exit 1; }
	! grep -q 'cells without layout' build/gds/stream.log
	die=$$(awk '/^DIEAREA/ {print ($$7 - $$3) / 1000; exit}' $<); \
	$(KIT_KLAYOUT_ENV) $(KLAYOUT) -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py -rd width=$$die -rd height=$$die \
	    -rd input=build/gds/streamed.gds -rd output=build/gds/sealed.gds > build/gds/sealring.log 2>&1 \
	    || { tail -n 20 build/gds/sealring.log; exit 1; }
	$(KIT_KLAYOUT_ENV) $(KLAYOUT) -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/filler.py -rd no_activ \
	    -rd output_file=build/gds/metal_fill.gds build/gds/sealed.gds > build/gds/filler.log 2>&1 \
	    || { tail -n 20 build/gds/filler.log; exit 1; }
	$(KLAYOUT) -zz -r scripts/fill_feol.py -rd input=build/gds/metal_fill.gds -rd output=build/gds/feol_fill.gds \
	    > build/gds/fill_feol.log 2>&1 || { tail -n 20 build/gds/fill_feol.log; exit 1; }
	$(KLAYOUT) -zz -r scripts/fill_metal.py -rd input=build/gds/feol_fill.gds -rd output=$@ \
	    > build/gds/fill_metal.log 2>&1 || { tail -n 20 build/gds/fill_metal.log; exit 1; }
	rm -f build/gds/streamed.gds build/gds/sealed.gds build/gds/metal_fill.gds build/gds/feol_fill.gds

# density rules of the kit's deck on the filled layout
DENSITY_THREADS ?= 4
.PHONY: gds_density
gds_density: build/gds/toulon_chip.gds
	rm -rf build/gds/density
	cd $(KIT_KLAYOUT)/tech/drc && $(PYTHON_EXE) run_drc.py --path=$(abspath $<) --topcell=toulon_chip \
	    --density_only --density_thr=$(DENSITY_THREADS) --run_dir=$(abspath build/gds/density) \
	    > $(abspath build/gds/density.log) 2>&1; status=$$?; \
	    grep -E 'Density %|Violated rules' $(abspath build/gds/density.log); exit $$status

# hand-off views: GDS, abstract, a timing view and SPEF a corner, netlist, constraints
# The extraction rules are nominal, so the three SPEFs agree but for the last
# digits of a few dozen values.
HANDOFF_DIR = build/handoff
.PHONY: handoff
handoff: build/gds/toulon_chip.gds build/eco/toulon_chip.odb flow/handoff.tcl
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	for corner in slow typ fast; do \
	    FLOW_THREADS=$(FLOW_THREADS) FLOW_IN=build/eco HANDOFF_CORNER=$$corner HANDOFF_OUT=$(HANDOFF_DIR) \
	        $(PNR) -exit flow/handoff.tcl > $(HANDOFF_DIR)/handoff_$$corner.log 2>&1 \
	        || { tail -n 20 $(HANDOFF_DIR)/handoff_$$corner.log; exit 1; }; \
	done
	cp build/gds/toulon_chip.gds constraints/*.sdc $(HANDOFF_DIR)/
	ls -l $(HANDOFF_DIR)

# antenna rules with diodes counted only where they join the gate's own net
# below the layer checked: a run-time copy of the kit's deck, about 25 minutes
KIT_DRC_DECKS = $(KIT_KLAYOUT)/tech/drc/rule_decks
.PHONY: antenna_strict
ANTENNA_GDS ?= build/gds/toulon_chip.gds
ANTENNA_DIR ?= build/antenna_strict
antenna_strict: $(ANTENNA_GDS)
	rm -rf $(ANTENNA_DIR)
	mkdir -p $(ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(KIT_DRC_DECKS)'|" $(KIT_DRC_DECKS)/antenna.drc > $(ANTENNA_DIR)/strict.drc
	! cmp -s $(KIT_DRC_DECKS)/antenna.drc $(ANTENNA_DIR)/strict.drc
	$(KLAYOUT) -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $<) -rd topcell=toulon_chip \
	    -rd report=$(abspath $(ANTENNA_DIR)/antenna.lyrdb) > $(ANTENNA_DIR)/antenna.log 2>&1
	items=$$(grep -c '<item>' $(ANTENNA_DIR)/antenna.lyrdb); echo "antenna_strict: $$items markers"; test $$items -eq 0
