set out $::env(SYNTH_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# libraries, slow corner, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# pads and clock gates only where the text places them
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# design
set options {}
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend options -parameter $parameter
}
foreach define $::env(SYNTH_DEFINES) {
    lappend options -define $define
}
read_rtl -top toulon_chip -language 1364-2005 {*}$options {*}$::env(SYNTH_SOURCES)
set_reset_inputs rst_n

# registers as written, so that the netlist pairs with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# A clock gate whose enable is constant would otherwise be removed, and the
# group gates must stay for the shift stagger.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# folders that the SDC's links lead to
set sdc_dirs {}
foreach folder $::env(SYNTH_SDC_LINKED) {
    lappend sdc_dirs -read_dir $folder
}
read_sdc {*}$sdc_dirs $::env(SYNTH_SDC)
synthesize -stages $out/stages

# results
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 200 > $out/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
write_netlist $out/toulon_chip.v
