source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $min_signal_layer-$max_signal_layer

global_placement -timing_driven -routability_driven -density $place_density

# chains follow the placement, so they are stitched now
scan_stitch $::env(FLOW_OUT)/scan_chains.rpt

# the stitcher's output buffers need their supplies
global_connect

save_stage
