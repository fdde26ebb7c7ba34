set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/scan.tcl
set_thread_count $::env(FLOW_THREADS)

# one corner a session, so that generated clocks take that corner's latency
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
foreach lib $liberty($corner) {
  read_liberty $lib
}
read_db $::env(FLOW_IN)/$design.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/$mode.sdc
source $platform_dir/setRC.tcl
if {$::env(REPORT_PARASITICS) eq "extracted"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(REPORT_OUT).spef
  read_spef $::env(REPORT_OUT).spef
} else {
  estimate_parasitics -placement
}

set report [open $::env(REPORT_OUT) w]
puts $report "mode $mode corner $corner parasitics $::env(REPORT_PARASITICS)"
foreach {label command} {
  setup_wns {report_worst_slack -max -digits 3}
  setup_tns {report_tns -max -digits 3}
  hold_wns {report_worst_slack -min -digits 3}
  hold_tns {report_tns -min -digits 3}
} {
  with_output_to_variable text $command
  puts $report "$label [lindex $text end]"
}
report_checks -path_delay max -group_path_count 3 -digits 3 -format full_clock > $::env(REPORT_OUT).paths
report_checks -path_delay min -group_path_count 3 -digits 3 -format full_clock >> $::env(REPORT_OUT).paths

# clock arrivals without derates, the tree as built
set_timing_derate -early 1.0
set_timing_derate -late 1.0
proc rise_arrival {pin} {
  return [format %.3f [get_property [get_pins $pin] arrival_max_rise]]
}

# latency from the clock pad, the trunk to each group gate, and each clock's tree
puts $report "core_clk pad_in [rise_arrival u_pad_core_clk/pad] pad_out [rise_arrival u_pad_core_clk/p2c]"
set names [lmap inst [$block getInsts] {$inst getName}]
foreach pattern $scan_group_gates {
  set gate [lsearch -inline -glob $names $pattern]
  puts $report "$gate/CLK [rise_arrival $gate/CLK]"
}
with_output_to_variable text {report_clock_latency -include_internal_latency -digits 3}
set clock ""
set edge ""
foreach line [split $text \n] {
  if {[regexp {^Clock (\S+)} $line -> clock]} {
    continue
  }
  if {[regexp {^(rise|fall) -> } $line -> edge]} {
    continue
  }
  if {$edge eq "rise" && [regexp {^\s+(\S+)\s+(\S+) latency$} $line -> least most]} {
    set latency($clock) [list $least $most]
  }
  if {$edge eq "rise" && [regexp {^\s+(\S+) skew$} $line -> skew]} {
    puts $report [format "clock %s insertion %s to %s skew %s" $clock {*}$latency($clock) $skew]
  }
}

# sram clock pins against the registers that take their read data
if {$mode ne "shift"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set name [$inst getName]
    set sram_arrival [rise_arrival $name/A_CLK]
    set earliest ""
    foreach endpoint [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only] {
      set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $endpoint]]/CLK]
      if {[llength $clock_pin] == 1} {
        set arrival [rise_arrival [get_full_name $clock_pin]]
        if {$earliest eq "" || $arrival < $earliest} {
          set earliest $arrival
        }
      }
    }
    puts $report [format "sram %s clock %s read registers from %s margin %.3f" $name $sram_arrival $earliest \
      [expr {$earliest - $sram_arrival}]]
  }
}
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# every sram read path: the data pins' worst setup slack, and how far the
# registers that take them sit from the pins
if {$mode ne "shift"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set name [$inst getName]
    set pins 0
    set worst ""
    set farthest 0.0
    foreach pin [get_pins $name/A_DOUT*] {
      incr pins
      set slack [get_property $pin slack_max]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      set pin_box [[$block findITerm [get_full_name $pin]] getBBox]
      foreach endpoint [get_fanout -from $pin -endpoints_only] {
        set register [$block findInst [get_full_name [get_cells -of_objects $endpoint]]]
        set box [$register getBBox]
        set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
        set farthest [expr {max($farthest, $distance / double([$block getDbUnitsPerMicron]))}]
      }
    }
    puts $report [format "sram %s read slack %.3f over %d data pins, registers within %.1f um" $name $worst $pins $farthest]
  }
}
close $report
