# Release 1.4: the mended parser, syntax decoder, packetizer and reset unit
# in a layout of their own, timed at the grade's 133 MHz. The same layout is
# signed off at 120 MHz with the design file of that clock.
MEND_DESIGN = mend/toulon_chip_mend_133.json
MEND_DIR = build/mend
MEND = DESIGN_FILE=$(MEND_DESIGN) FLOW_BUILD=$(MEND_DIR) FLOW_SETTINGS=flow/grade_133.tcl

.PHONY: mend
mend:
	$(MAKE) synth $(MEND)
	$(MAKE) gds final-netlist route_timing $(MEND)

# any target of the flow or the checks for release 1.4, as mend-TARGET
mend-%:
	$(MAKE) $* $(MEND)

# picture of the routed layout
.PHONY: mend-picture
mend-picture: doc/layout_mend.png
doc/layout_mend.png: $(MEND_DIR)/eco/toulon_chip.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_IMAGE=$@ FLOW_RESOLUTION=3.6 \
	    $(OPENROAD) -no_init -exit flow/picture.tcl > $(MEND_DIR)/eco/picture.log 2>&1 \
	    || { tail -n 20 $(MEND_DIR)/eco/picture.log; exit 1; }
