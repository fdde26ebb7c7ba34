source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# global route, judged before detailed routing
global_route -verbose -congestion_report_file $::env(FLOW_OUT)/congestion.rpt
estimate_parasitics -global_routing
set report $::env(FLOW_OUT)/global_route.rpt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report

# repair on global routes, setup in func alone, then hold in every mode
repair_timing -setup {*}$setup_repair_options
source $flow_dir/modes.tcl
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 >> $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 3 -digits 3 -format full_clock >> $report

# antennas
repair_antennas sg13g2_antennanp
detailed_placement

# fill cells, no decap cells, which break M1.b
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

detailed_route -output_drc $::env(FLOW_OUT)/drc.rpt -verbose 1
check_antennas -report_file $::env(FLOW_OUT)/antenna.rpt

# cell area by kind, fill cells aside
set area(all) 0.0
set area(hold) 0.0
set area(clock) 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [string match sg13g2_fill_* [$master getName]]} {
    continue
  }
  set cell_area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
  set area(all) [expr {$area(all) + $cell_area}]
  switch -glob [$inst getName] {
    hold* { set area(hold) [expr {$area(hold) + $cell_area}] }
    clkbuf_* { set area(clock) [expr {$area(clock) + $cell_area}] }
  }
}
set file [open $::env(FLOW_OUT)/area.rpt w]
puts $file [format "standard cells %.0f um2, hold buffers %.0f um2 (%.2f %%), clock tree %.0f um2 (%.2f %%)" \
  $area(all) $area(hold) [expr {100.0 * $area(hold) / $area(all)}] $area(clock) [expr {100.0 * $area(clock) / $area(all)}]]
close $file

save_stage
