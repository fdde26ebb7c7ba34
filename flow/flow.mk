FLOW_THREADS ?= 8
FLOW_NETLIST ?= $(FLOW_BUILD)/synth/toulon_chip.v
FLOW_SDC ?= $(FUNC_SDC)
OPENROAD ?= openroad

FLOW_SETTINGS ?=
FLOW_COMMON = flow/settings.tcl flow/setup.tcl $(FLOW_SETTINGS)
FLOW_ENV = FLOW_THREADS=$(FLOW_THREADS) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_SETTINGS=$(FLOW_SETTINGS)

# stage: script, input stage, extra prerequisites
define flow_stage
$(FLOW_BUILD)/$(1)/toulon_chip.odb $(FLOW_BUILD)/$(1)/toulon_chip.def &: flow/$(1).tcl $(FLOW_COMMON) $(3)
	rm -rf $(FLOW_BUILD)/$(1)
	mkdir -p $(FLOW_BUILD)/$(1)
	$(FLOW_ENV) FLOW_OUT=$(FLOW_BUILD)/$(1) $(if $(2),FLOW_IN=$(FLOW_BUILD)/$(2)) \
	    $(PNR) -exit flow/$(1).tcl > $(FLOW_BUILD)/$(1)/$(1).log 2>&1 \
	    || { tail -n 30 $(FLOW_BUILD)/$(1)/$(1).log; exit 1; }
endef

$(eval $(call flow_stage,floorplan,,$(FLOW_NETLIST) flow/pad_ring.tcl flow/macros.tcl flow/scan.tcl))
$(eval $(call flow_stage,power_grid,floorplan,$(FLOW_BUILD)/floorplan/toulon_chip.odb))
$(eval $(call flow_stage,global_place,power_grid,$(FLOW_BUILD)/power_grid/toulon_chip.odb flow/scan.tcl $(FLOW_SDC)))
$(eval $(call flow_stage,place,global_place,$(FLOW_BUILD)/global_place/toulon_chip.odb $(FLOW_SDC)))
$(eval $(call flow_stage,trial_route,place,$(FLOW_BUILD)/place/toulon_chip.odb))

.PHONY: floorplan power_grid global_place place trial_route layout_picture check_floorplan check_floorplan_bad
floorplan: $(FLOW_BUILD)/floorplan/toulon_chip.def
power_grid: $(FLOW_BUILD)/power_grid/toulon_chip.def
global_place: $(FLOW_BUILD)/global_place/toulon_chip.def
place: $(FLOW_BUILD)/place/toulon_chip.def

# the rotated strips' pins and supplies after routing
trial_route: $(FLOW_BUILD)/trial_route/macro_access.rpt
$(FLOW_BUILD)/trial_route/macro_access.rpt: $(FLOW_BUILD)/trial_route/toulon_chip.def flow/macro_access.tcl flow/macros.tcl
	FLOW_DEF=$< FLOW_REPORT=$@.part $(OPENROAD) -no_init -exit flow/macro_access.tcl \
	    > $(FLOW_BUILD)/trial_route/macro_access.log 2>&1; status=$$?; cat $@.part; \
	    if [ $$status -eq 0 ]; then mv $@.part $@; else exit 1; fi

layout_picture: doc/layout_placed.png doc/layout_routed.png
doc/layout_placed.png: $(FLOW_BUILD)/place/toulon_chip.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_IMAGE=$@ FLOW_RESOLUTION=3.6 \
	    $(OPENROAD) -no_init -exit flow/picture.tcl > $(FLOW_BUILD)/place/picture.log 2>&1 \
	    || { tail -n 20 $(FLOW_BUILD)/place/picture.log; exit 1; }
doc/layout_routed.png: $(FLOW_BUILD)/eco/toulon_chip.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_IMAGE=$@ FLOW_RESOLUTION=3.6 \
	    $(OPENROAD) -no_init -exit flow/picture.tcl > $(FLOW_BUILD)/eco/picture.log 2>&1 \
	    || { tail -n 20 $(FLOW_BUILD)/eco/picture.log; exit 1; }

check_floorplan: $(FLOW_BUILD)/place/toulon_chip.def
	CHECK_DEF=$< $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(FLOW_BUILD)/place/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(pass|FAIL) |^floorplan check' $(FLOW_BUILD)/place/check_floorplan.log; exit $$status

# the same check on the routed layout, whose chains pass hold and repair buffers
.PHONY: check_routed
ROUTED_CHECK_DEF ?= $(FLOW_BUILD)/eco/toulon_chip.def
check_routed: $(ROUTED_CHECK_DEF)
	CHECK_DEF=$< $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(dir $<)check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(pass|FAIL) |^floorplan check' $(dir $<)check_floorplan.log; exit $$status

check_floorplan_bad: $(FLOW_BUILD)/place/toulon_chip.def
	OPENROAD="$(OPENROAD)" tests/flow_check/bad_inputs.sh $< $(FLOW_BUILD)/flow_check

# clock tree and routing
$(eval $(call flow_stage,clock,place,$(FLOW_BUILD)/place/toulon_chip.odb flow/modes.tcl $(SDC_FILES)))
$(eval $(call flow_stage,route,clock,$(FLOW_BUILD)/clock/toulon_chip.odb flow/modes.tcl $(SDC_FILES)))

# the last violations mended on the routed database, which is the layout from here on
$(eval $(call flow_stage,eco,route,$(FLOW_BUILD)/route/toulon_chip.odb flow/modes.tcl $(SDC_FILES)))

.PHONY: clock route eco route_timing gds
clock: $(FLOW_BUILD)/clock/toulon_chip.def
route: $(FLOW_BUILD)/route/toulon_chip.def
eco: $(FLOW_BUILD)/eco/toulon_chip.def

# slack and clock figures of the routed design, one session a mode and corner
TIMING_MODES = func shift capture
TIMING_CORNERS = slow fast
route_timing: $(FLOW_BUILD)/eco/toulon_chip.odb flow/timing_report.tcl
	for mode in $(TIMING_MODES); do for corner in $(TIMING_CORNERS); do \
	    FLOW_THREADS=$(FLOW_THREADS) FLOW_IN=$(FLOW_BUILD)/eco REPORT_MODE=$$mode REPORT_CORNER=$$corner \
	    REPORT_PARASITICS=extracted REPORT_OUT=$(FLOW_BUILD)/eco/timing_$${mode}_$$corner.txt \
	        $(PNR) -exit flow/timing_report.tcl > $(FLOW_BUILD)/eco/timing_$${mode}_$$corner.log 2>&1 \
	        || { tail -n 20 $(FLOW_BUILD)/eco/timing_$${mode}_$$corner.log; exit 1; }; \
	done; done
	cat $(FLOW_BUILD)/eco/timing_*_*.txt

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
gds: $(FLOW_BUILD)/gds/toulon_chip.gds
$(FLOW_BUILD)/gds/toulon_chip.gds: $(FLOW_BUILD)/eco/toulon_chip.def scripts/stream_gds.py scripts/fill_feol.py scripts/fill_metal.py
	rm -rf $(FLOW_BUILD)/gds
	mkdir -p $(FLOW_BUILD)/gds
	$(KIT_KLAYOUT_ENV) $(KLAYOUT) -n sg13g2 -zz -r scripts/stream_gds.py -rd design=$< \
	    -rd lefs="$(GDS_LEFS)" -rd layouts="$(GDS_LAYOUTS)" -rd layer_map=$(KIT_KLAYOUT)/tech/sg13g2.map \
	    -rd output=$(FLOW_BUILD)/gds/streamed.gds > $(FLOW_BUILD)/gds/stream.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/gds/stream.log; exit 1; }
	! grep -q 'cells without layout' $(FLOW_BUILD)/gds/stream.log
	die=$$(awk '/^DIEAREA/ {print ($$7 - $$3) / 1000; exit}' $<); \
	$(KIT_KLAYOUT_ENV) $(KLAYOUT) -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py -rd width=$$die -rd height=$$die \
	    -rd input=$(FLOW_BUILD)/gds/streamed.gds -rd output=$(FLOW_BUILD)/gds/sealed.gds > $(FLOW_BUILD)/gds/sealring.log 2>&1 \
	    || { tail -n 20 $(FLOW_BUILD)/gds/sealring.log; exit 1; }
	$(KIT_KLAYOUT_ENV) $(KLAYOUT) -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/filler.py -rd no_activ \
	    -rd output_file=$(FLOW_BUILD)/gds/metal_fill.gds $(FLOW_BUILD)/gds/sealed.gds > $(FLOW_BUILD)/gds/filler.log 2>&1 \
	    || { tail -n 20 $(FLOW_BUILD)/gds/filler.log; exit 1; }
	$(KLAYOUT) -zz -r scripts/fill_feol.py -rd input=$(FLOW_BUILD)/gds/metal_fill.gds -rd output=$(FLOW_BUILD)/gds/feol_fill.gds \
	    > $(FLOW_BUILD)/gds/fill_feol.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/gds/fill_feol.log; exit 1; }
	$(KLAYOUT) -zz -r scripts/fill_metal.py -rd input=$(FLOW_BUILD)/gds/feol_fill.gds -rd output=$@ \
	    > $(FLOW_BUILD)/gds/fill_metal.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/gds/fill_metal.log; exit 1; }
	rm -f $(FLOW_BUILD)/gds/streamed.gds $(FLOW_BUILD)/gds/sealed.gds $(FLOW_BUILD)/gds/metal_fill.gds $(FLOW_BUILD)/gds/feol_fill.gds

# density rules of the kit's deck on the filled layout
DENSITY_THREADS ?= 4
.PHONY: gds_density
gds_density: $(FLOW_BUILD)/gds/toulon_chip.gds
	rm -rf $(FLOW_BUILD)/gds/density
	cd $(KIT_KLAYOUT)/tech/drc && $(PYTHON_EXE) run_drc.py --path=$(abspath $<) --topcell=toulon_chip \
	    --density_only --density_thr=$(DENSITY_THREADS) --run_dir=$(abspath $(FLOW_BUILD)/gds/density) \
	    > $(abspath $(FLOW_BUILD)/gds/density.log) 2>&1; status=$$?; \
	    grep -E 'Density %|Violated rules' $(abspath $(FLOW_BUILD)/gds/density.log); exit $$status

# hand-off views: GDS, abstract, a timing view and SPEF a corner, netlist, constraints
# The extraction rules are nominal, so the three SPEFs agree but for the last
# digits of a few dozen values.
HANDOFF_DIR = $(FLOW_BUILD)/handoff
.PHONY: handoff
handoff: $(FLOW_BUILD)/gds/toulon_chip.gds $(FLOW_BUILD)/eco/toulon_chip.odb flow/handoff.tcl
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	for corner in slow typ fast; do \
	    FLOW_THREADS=$(FLOW_THREADS) FLOW_IN=$(FLOW_BUILD)/eco HANDOFF_CORNER=$$corner HANDOFF_OUT=$(HANDOFF_DIR) \
	        $(PNR) -exit flow/handoff.tcl > $(HANDOFF_DIR)/handoff_$$corner.log 2>&1 \
	        || { tail -n 20 $(HANDOFF_DIR)/handoff_$$corner.log; exit 1; }; \
	done
	cp -L $(FLOW_BUILD)/gds/toulon_chip.gds $(SDC_DIR)/*.sdc $(HANDOFF_DIR)/
	ls -l $(HANDOFF_DIR)

# antenna rules with diodes counted only where they join the gate's own net
# below the layer checked: a run-time copy of the kit's deck, about 25 minutes
KIT_DRC_DECKS = $(KIT_KLAYOUT)/tech/drc/rule_decks
.PHONY: antenna_strict
ANTENNA_GDS ?= $(FLOW_BUILD)/gds/toulon_chip.gds
ANTENNA_DIR ?= $(FLOW_BUILD)/antenna_strict
antenna_strict: $(ANTENNA_GDS)
	rm -rf $(ANTENNA_DIR)
	mkdir -p $(ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(KIT_DRC_DECKS)'|" $(KIT_DRC_DECKS)/antenna.drc > $(ANTENNA_DIR)/strict.drc
	! cmp -s $(KIT_DRC_DECKS)/antenna.drc $(ANTENNA_DIR)/strict.drc
	$(KLAYOUT) -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $<) -rd topcell=toulon_chip \
	    -rd report=$(abspath $(ANTENNA_DIR)/antenna.lyrdb) > $(ANTENNA_DIR)/antenna.log 2>&1
	items=$$(grep -c '<item>' $(ANTENNA_DIR)/antenna.lyrdb); echo "antenna_strict: $$items markers"; test $$items -eq 0
