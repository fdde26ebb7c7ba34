# Release 1.6: the demux, parser and packetizer mended a third time, in a layout
# of their own on the grade's core, timed at the grade's 133 MHz. The same
# layout is signed off at 120 MHz with the design file of that clock.
MEND3_DESIGN = mend3/toulon_chip_mend3_133.json
MEND3_DIR = build/mend3
MEND3 = DESIGN_FILE=$(MEND3_DESIGN) FLOW_BUILD=$(MEND3_DIR) FLOW_SETTINGS=flow/mend3.tcl

.PHONY: mend3
mend3:
	$(MAKE) synth $(MEND3)
	$(MAKE) gds final-netlist route_timing $(MEND3)

# any target of the flow or the checks for release 1.6, as mend3-TARGET
mend3-%:
	$(MAKE) $* $(MEND3)

# picture of the routed layout
.PHONY: mend3-picture
mend3-picture: doc/layout_mend3.png
doc/layout_mend3.png: $(MEND3_DIR)/eco/toulon_chip.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_IMAGE=$@ FLOW_RESOLUTION=3.6 \
	    $(OPENROAD) -no_init -exit flow/picture.tcl > $(MEND3_DIR)/eco/picture.log 2>&1 \
	    || { tail -n 20 $(MEND3_DIR)/eco/picture.log; exit 1; }
