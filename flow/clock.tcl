source [file join [file dirname [info script]] setup.tcl]
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# group gates at the core centre
# The placer leaves them beside their enable logic. Each group's tree starts
# at its gate, so they are moved to the centre and fixed there.
set core [$block getCoreArea]
set centre_x [expr {([micron [$core xMin]] + [micron [$core xMax]]) / 2.0}]
set centre_y [expr {([micron [$core yMin]] + [micron [$core yMax]]) / 2.0}]
set gate_offsets {{-6 0} {2 0} {-6 3.78} {2 3.78}}
set gates {}
foreach pattern $scan_group_gates offset $gate_offsets {
  set gate [lsearch -inline -glob [lmap inst [$block getInsts] {$inst getName}] $pattern]
  place_inst -name $gate \
    -location [list [expr {$centre_x + [lindex $offset 0]}] [expr {$centre_y + [lindex $offset 1]}]]
  lappend gates [$block findInst $gate]
}
detailed_placement
foreach gate $gates {
  $gate setPlacementStatus FIRM
}

# tree
# The skew bound keeps the builder from spending skew on slack. At 0.3 ns it
# leaves half of the 0.6 ns budget to routing and extraction.
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $place_max_fanout -max_skew 0.3 -apply_ndr root_only
set_propagated_clock [all_clocks]

# trunk from the pad to the centre at double width and spacing on the upper layers
# The trunk is the single chain of tree cells from the pad up to and
# including the first net with more than one load.
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
set net [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
set trunk {}
while {1} {
  lappend trunk [$net getName]
  set loads [lsearch -all -inline -not -exact [$net getITerms] [$net getFirstOutput]]
  if {[llength $loads] != 1} {
    break
  }
  set inst [[lindex $loads 0] getInst]
  if {![string match clkbuf_* [$inst getName]]} {
    break
  }
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      set net [$term getNet]
    }
  }
}
foreach name $trunk {
  assign_ndr -ndr clock_trunk -net $name
}
puts "clock trunk: $trunk"

# constraints again behind the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# repair, setup in func alone, then hold in every mode
# Shift and capture time the scan data pins, which func leaves out. The hold
# margin of 0.1 ns is what the SRAM inputs need at sign-off.
estimate_parasitics -placement
repair_timing -setup {*}$setup_repair_options
source $flow_dir/modes.tcl
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set report $::env(FLOW_OUT)/timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_clock_latency -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 3 -digits 3 -format full_clock >> $report
report_checks -path_delay min -group_path_count 3 -digits 3 -format full_clock >> $report
report_design_area >> $report

save_stage
