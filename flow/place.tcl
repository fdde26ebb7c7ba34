source [file join [file dirname [info script]] setup.tcl]
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# repair, which also builds the scan enable tree
estimate_parasitics -placement
set_max_fanout $place_max_fanout [current_design]
repair_design
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
set report $::env(FLOW_OUT)/timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -corner slow -group_path_count 10 -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 >> $report
report_design_area >> $report

# the cells' SCD checks carry no scan enable condition, so scan data paths are timed in func too
set report $::env(FLOW_OUT)/timing_functional.rpt
set_false_path -to [get_pins -hierarchical */SCD]
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -corner slow -group_path_count 10 -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report

save_stage
