source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $flow_dir/modes.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# extracted wires of the routed design, for every scene, since the rules are nominal
proc read_extracted {name} {
  set spef $::env(FLOW_OUT)/$name.spef
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

proc worst {kind} {
  with_output_to_variable text {report_worst_slack -$kind -digits 3}
  return [lindex $text end]
}

# Ports and the pads' pad pins answer to the board's limits, which the
# constraints and sign-off hold, so only the core's pins count here.
proc violations {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set count 0
  foreach line [split $text \n] {
    set pin [lindex $line 0]
    if {[string match *VIOLATED* $line] && [string first / $pin] > 0 && ![string match u_pad_*/pad $pin]} {
      incr count
    }
  }
  if {[worst max] < $::eco_setup_target} {
    incr count
  }
  if {[worst min] < 0.0} {
    incr count
  }
  return $count
}

proc cell_count {} {
  set count 0
  foreach inst [$::block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

read_extracted before
set report [open $::env(FLOW_OUT)/eco.rpt w]
puts $report "before setup [worst max] hold [worst min] violations [violations]"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_OUT)/eco_checks_before.rpt

# Nothing to mend leaves the routed database as it is.
if {[violations] == 0} {
  puts $report "eco: no violation, no change"
  close $report
  save_stage
  exit
}

# repair on the routed wires, then route the touched nets again
set before [cell_count]
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin
detailed_placement
global_route -end_incremental
repair_antennas sg13g2_antennanp
detailed_placement
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
detailed_route -output_drc $::env(FLOW_OUT)/drc.rpt -verbose 1
check_antennas -report_file $::env(FLOW_OUT)/antenna.rpt
puts $report "eco: [expr {[cell_count] - $before}] cells added, fill aside"

read_extracted after
puts $report "after setup [worst max] hold [worst min] violations [violations]"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_OUT)/eco_checks_after.rpt
close $report
save_stage
