source [file join [file dirname [info script]] setup.tcl]
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# overflow is reported, not fatal: the trial is judged on it
global_route -allow_congestion -verbose -congestion_report_file $::env(FLOW_OUT)/congestion.rpt
estimate_parasitics -global_routing
set report $::env(FLOW_OUT)/global_route.rpt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 1 -digits 3 >> $report

save_stage
