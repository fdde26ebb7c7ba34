set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set_thread_count $::env(FLOW_THREADS)

# one corner a session, so that each view takes that corner's delays
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
foreach lib $liberty($corner) {
  read_liberty $lib
}
read_db $::env(FLOW_IN)/$design.odb
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $::env(SDC_DIR)/func.sdc
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/${design}_$corner.spef

# the chip's timing view, without the board's driving cells
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib

# abstract and netlist once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp bondpad_* sg13g2_Corner sg13g2_Filler*} \
    $out/$design.v
}
