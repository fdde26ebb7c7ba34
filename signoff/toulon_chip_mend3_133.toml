include = "signoff/toulon_chip_133.limits.toml"
design = "mend3/toulon_chip_mend3_133.json"

# release 1.6: the mended RTL in a layout of its own, timed at 133 MHz
[files]
synth = "build/mend3/synth/toulon_chip.v"
def = "build/mend3/eco/toulon_chip.def"
gds = "build/mend3/gds/toulon_chip.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade_133/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_133/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/grade_133/capture.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# the kit's I/O cells, with the flow platform's LEF that the layout was made
# with
[[macro]]
name = "sg13g2_IOPadIn"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
model = ["views/sg13g2_io_cells.v"]
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

[[macro]]
name = "sg13g2_IOPadOut16mA"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
model = ["views/sg13g2_io_cells.v"]
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

[[macro]]
name = "sg13g2_IOPadVdd"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
model = ["views/sg13g2_io_cells.v"]
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

[[macro]]
name = "sg13g2_IOPadVss"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
model = ["views/sg13g2_io_cells.v"]
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

[[macro]]
name = "sg13g2_IOPadIOVdd"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
model = ["views/sg13g2_io_cells.v"]
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

[[macro]]
name = "sg13g2_IOPadIOVss"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
model = ["views/sg13g2_io_cells.v"]
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

[[macro]]
name = "sg13g2_Corner"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
model = ["views/sg13g2_io_cells.v"]
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

[[macro]]
name = "sg13g2_Filler200"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
model = ["views/sg13g2_io_cells.v"]
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

[[macro]]
name = "sg13g2_Filler400"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
model = ["views/sg13g2_io_cells.v"]
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

[[macro]]
name = "sg13g2_Filler1000"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
model = ["views/sg13g2_io_cells.v"]
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

[[macro]]
name = "sg13g2_Filler2000"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
model = ["views/sg13g2_io_cells.v"]
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

[[macro]]
name = "sg13g2_Filler4000"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
model = ["views/sg13g2_io_cells.v"]
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

[[macro]]
name = "sg13g2_Filler10000"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
model = ["views/sg13g2_io_cells.v"]
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

# the bond pads take the flow platform's LEF and layout, and views of their
# own: a passive pin, whose metal is extracted as wire
[[macro]]
name = "bondpad_70x70"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
lib = { slow = "views/bondpad_70x70.lib", typical = "views/bondpad_70x70.lib", fast = "views/bondpad_70x70.lib" }
model = ["views/bondpad_70x70.v"]

# long header codes at both ends of the bit window's range
[[extra_bench]]
top = "toulon_chip_tb"
files = ["tb/toulon_tb_pkg.sv", "tb/ts_source.sv", "tb/ts_monitor.sv", "tb/spi_host.sv", "tb/toulon_chip_tb.sv"]
defines = ["TOULON_BIT_WINDOW=48"]
plusargs = ["+test=long_headers", "+release=1.6", "+period_ns=7.5"]

[[extra_bench]]
top = "toulon_chip_tb"
files = ["tb/toulon_tb_pkg.sv", "tb/ts_source.sv", "tb/ts_monitor.sv", "tb/spi_host.sv", "tb/toulon_chip_tb.sv"]
defines = ["TOULON_BIT_WINDOW=64"]
plusargs = ["+test=long_headers", "+release=1.6", "+period_ns=7.5"]

[[timing.macro_pin]]
name = ["u_pad_ts_out_*/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad"]
reason = "the board load of 10 pF is over the output pads' own limit of 2.1 pF but inside their delay tables, which reach 15 pF"

# scan chains are stitched after placement; with scan_en low the scan muxes
# pass functional data, and the ts data pads also carry scan data
[[inserted]]
hold = { scan_en = 0 }
ports = ["ts_in_data[*]"]
stage = "layout"
reason = "the chains are stitched by location after the first global placement"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ts_input.write_gray", "u_core.u_ts_input.read_gray", "u_core.u_ts_input.overflow_toggle", "u_core.u_ts_input.sync_error_toggle", "u_core.u_spi_regs.request_toggle", "u_core.u_spi_regs.answer_toggle", "u_core.u_spi_regs.control_resets[1]"]
reason = "input FIFO pointers in Gray code, event toggles and the soft ts input reset, each through a two-stage sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ts_input.g_entry[*].word"]
reason = "FIFO words are read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_regs.request_address", "u_core.u_spi_regs.request_data", "u_core.u_spi_regs.request_write"]
reason = "held from the request toggle until the core answers, and read only on the synchronized toggle's edge"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_regs.answer_data"]
reason = "held from the answer toggle until the next request, and loaded into the shift register only on the synchronized toggle's edge"

# The SPI shift logic has no reset synchronizer: spi_sck runs only within a
# frame, and the logic is cleared while rst_n is low or spi_cs_n is high and
# released by the fall of spi_cs_n ahead of the first spi_sck edge.
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_n"]
to = ["u_core.u_spi_regs.shift_in", "u_core.u_spi_regs.shift_out", "u_core.u_spi_regs.bit_count", "u_core.u_spi_regs.command", "u_core.u_spi_regs.request_address", "u_core.u_spi_regs.request_data", "u_core.u_spi_regs.request_write", "u_core.u_spi_regs.request_toggle", "u_core.u_spi_regs.u_sync_answer.first", "u_core.u_spi_regs.u_sync_answer.second"]
reason = "released within a frame's setup, ahead of the first spi_sck edge, while the clock is still"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
reason = "asserted at once and released through the two-stage reset synchronizer of each domain"

# In capture the reset pins follow rst_n through the test bypass, and the
# tester holds rst_n high through every capture burst.
[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["rst_n"]
reason = "test reset bypass; rst_n is still while the capture clock runs"

# A board that runs an earlier release takes release 1.6 unchanged, so its
# ports, pad pins, their order and the outline are the grade's.
[frozen]
start = "build/grade_133/eco/toulon_chip.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "ports, pins, pin_order and outline: release 1.6 keeps the package, pad ring and die of releases 1.0 to 1.2, so their boards take it unchanged"

[[fault]]
patch = "tests/faults/backlog_margin_term_mend3.patch"
fails = "bench"
