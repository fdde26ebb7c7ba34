# The 133 MHz grade: release 1.1's function in a layout of its own. Its
# design file names the RTL, the functional SDC and the core period, and
# every stage, check and view lands under its own build folder.
GRADE_133_DESIGN = grade/toulon_chip_133.json
GRADE_133_DIR = build/grade_133
GRADE_133 = DESIGN_FILE=$(GRADE_133_DESIGN) FLOW_BUILD=$(GRADE_133_DIR) FLOW_SETTINGS=flow/grade_133.tcl

.PHONY: grade-133
grade-133:
	$(MAKE) synth $(GRADE_133)
	$(MAKE) gds final-netlist route_timing $(GRADE_133)

# any target of the flow or the checks for the grade, as grade-133-TARGET
grade-133-%:
	$(MAKE) $* $(GRADE_133)

# picture of the grade's routed layout
.PHONY: grade-133-picture
grade-133-picture: doc/layout_133.png
doc/layout_133.png: $(GRADE_133_DIR)/eco/toulon_chip.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$< FLOW_IMAGE=$@ FLOW_RESOLUTION=3.6 \
	    $(OPENROAD) -no_init -exit flow/picture.tcl > $(GRADE_133_DIR)/eco/picture.log 2>&1 \
	    || { tail -n 20 $(GRADE_133_DIR)/eco/picture.log; exit 1; }
