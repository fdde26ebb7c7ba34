source [file join [file dirname [info script]] setup.tcl]
set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -allow_congestion -congestion_report_file $::env(FLOW_OUT)/congestion.rpt
detailed_route -output_drc $::env(FLOW_OUT)/drc.rpt -verbose 1

save_stage
