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

layout_picture: doc/layout_placed.png
doc/layout_placed.png: build/place/toulon_chip.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_IMAGE=$@ FLOW_RESOLUTION=3.6 \
	    $(OPENROAD) -no_init -exit flow/picture.tcl > build/place/picture.log 2>&1 \
	    || { tail -n 20 build/place/picture.log; exit 1; }

check_floorplan: build/place/toulon_chip.def
	CHECK_DEF=$< $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > build/place/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(pass|FAIL) |^floorplan check' build/place/check_floorplan.log; exit $$status

check_floorplan_bad: build/place/toulon_chip.def
	OPENROAD="$(OPENROAD)" tests/flow_check/bad_inputs.sh $< build/flow_check
