# Release 1.5: the parser, demux and packetizer mended again, in a layout
# of their own on the grade's core, timed at the grade's 133 MHz. The same
# layout is signed off at 120 MHz with the design file of that clock.
MEND2_DESIGN = mend2/toulon_chip_mend2_133.json
MEND2_DIR = build/mend2
MEND2 = DESIGN_FILE=$(MEND2_DESIGN) FLOW_BUILD=$(MEND2_DIR) FLOW_SETTINGS=flow/mend2.tcl

.PHONY: mend2
mend2:
	$(MAKE) synth $(MEND2)
	$(MAKE) gds final-netlist route_timing $(MEND2)

# any target of the flow or the checks for release 1.5, as mend2-TARGET
mend2-%:
	$(MAKE) $* $(MEND2)

# picture of the routed layout
.PHONY: mend2-picture
mend2-picture: doc/layout_mend2.png
doc/layout_mend2.png: $(MEND2_DIR)/eco/toulon_chip.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_IMAGE=$@ FLOW_RESOLUTION=3.6 \
	    $(OPENROAD) -no_init -exit flow/picture.tcl > $(MEND2_DIR)/eco/picture.log 2>&1 \
	    || { tail -n 20 $(MEND2_DIR)/eco/picture.log; exit 1; }
