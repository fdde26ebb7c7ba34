include = "signoff/toulon_chip.limits.toml"
design = "design.json"

[files]
synth = "build/synth/toulon_chip.v"
def = "build/route/toulon_chip.def"
gds = "build/gds/toulon_chip.gds"

# pad cells
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# long header codes at both ends of the bit window's range
[[extra_bench]]
top = "toulon_chip_tb"
files = ["tb/toulon_tb_pkg.sv", "tb/ts_source.sv", "tb/ts_monitor.sv", "tb/spi_host.sv", "tb/toulon_chip_tb.sv"]
defines = ["TOULON_BIT_WINDOW=48"]
plusargs = ["+test=long_headers"]

[[extra_bench]]
top = "toulon_chip_tb"
files = ["tb/toulon_tb_pkg.sv", "tb/ts_source.sv", "tb/ts_monitor.sv", "tb/spi_host.sv", "tb/toulon_chip_tb.sv"]
defines = ["TOULON_BIT_WINDOW=64"]
plusargs = ["+test=long_headers"]

[[timing.macro_pin]]
name = ["u_pad_ts_out_*/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad"]
reason = "the board load of 10 pF is over the output pads' own limit of 2.1 pF but inside their delay tables, which reach 15 pF"
