set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl

set skew_limit 0.6
set insertion_limit 3.5
set sram_limit 0.0
set core_port core_clk
set core_pad u_pad_core_clk
set spef $::env(CHECK_SPEF)

# parasitics: one extraction a layout, read by every mode and corner
# The extraction rules hold one corner only, so both corners share the file.
if {[info exists ::env(CHECK_EXTRACT)]} {
  foreach lef $lef_files {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  exit 0
}

# one corner a session, so that generated clocks take that corner's latency
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
foreach lib $liberty($corner) {
  read_liberty $lib
}
foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/$mode.sdc
read_spef $spef
set_timing_derate -early 1.0
set_timing_derate -late 1.0
sta::find_timing -full_update

set failures 0
set report [open $::env(CHECK_REPORT) w]
proc line {text} {
  puts $::report "$::mode $::corner $text"
}
proc verdict {name value limit ok detail} {
  if {!$ok} {
    incr ::failures
  }
  line [format "%-34s %7.3f ns  limit %5.3f  %s  %s" $name $value $limit [expr {$ok ? "PASS" : "FAIL"}] $detail]
}

# Early and late latency of each clock at a pin, from the arrivals of the
# pin's rising edge less the time of the source edge that caused it. The
# arrival alone would add the launch offset of the group and ts output
# clocks. Early and late differ because the pad pins have capacitance ranges.
proc latencies {pin} {
  set result {}
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  foreach {bound index} {min 0 max 1} {
    set paths [sta::Vertex_path_iterator $vertex rise $bound]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\d+ \S+ \S+ (\S+) ([\^v]) } [sta::Path_tag $path] -> clock edge]} {
        continue
      }
      set waveform [sta::Clock_waveform [get_clocks $clock]]
      set edge_time [lindex $waveform [expr {$edge eq "^" ? 0 : 1}]]
      set latency [expr {([sta::Path_arrival $path] - $edge_time) * 1e9}]
      if {$edge eq "v" && $bound eq "max"} {
        incr ::inverted
      }
      if {![dict exists $result $clock]} {
        dict set result $clock {{} {}}
      }
      set pair [dict get $result $clock]
      set known [lindex $pair $index]
      if {$known eq "" || ($bound eq "min" ? $latency < $known : $latency > $known)} {
        dict set result $clock [lreplace $pair $index $index $latency]
      }
    }
    $paths finish
  }
  dict for {clock pair} $result {
    lassign $pair low high
    dict set result $clock [list [expr {$low eq "" ? $high : $low}] [expr {$high eq "" ? $low : $high}]]
  }
  return $result
}

line "latency from the source edge, early and late, no derates, parasitics from [file tail $spef]"

# register clock pins by clock
foreach clock [all_clocks] {
  set pins_of([get_name $clock]) {}
}
set flops 0
set srams 0
set shared 0
set inverted 0
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[lsearch -exact $sram_masters [get_property [get_cells -of_objects $pin] ref_name]] >= 0} {
    incr srams
  } else {
    incr flops
  }
  set latency_of($name) [latencies $pin]
  switch [dict size $latency_of($name)] {
    0 { lappend unclocked $name }
    1 { }
    default { incr shared }
  }
  foreach clock [dict keys $latency_of($name)] {
    lappend pins_of($clock) $name
  }
}
line [format "registers %d clock pins (%d flops, %d srams), %d on two clocks or more, %d reached by a falling source edge" \
  [expr {$flops + $srams}] $flops $srams $shared $inverted]
if {[llength $unclocked]} {
  incr failures
  line [format "unclocked %d register clock pins carry no clock  FAIL  first %s" [llength $unclocked] [lindex $unclocked 0]]
}

proc early {pin clock} {
  return [lindex [dict get $::latency_of($pin) $clock] 0]
}
proc late {pin clock} {
  return [lindex [dict get $::latency_of($pin) $clock] 1]
}

# skew: from the earliest early latency of a clock's register clock pins to
# the latest late one
foreach clock [lsort [array names pins_of]] {
  set pins $pins_of($clock)
  if {[llength $pins] == 0} {
    line "skew $clock reaches no register clock pin"
    continue
  }
  set earliest [lindex $pins 0]
  set latest $earliest
  foreach pin $pins {
    if {[early $pin $clock] < [early $earliest $clock]} {
      set earliest $pin
    }
    if {[late $pin $clock] > [late $latest $clock]} {
      set latest $pin
    }
  }
  set low [early $earliest $clock]
  set high [late $latest $clock]
  set skew [expr {$high - $low}]
  verdict "skew $clock" $skew $skew_limit [expr {$skew <= $skew_limit}] \
    [format "%d pins, %.3f at %s to %.3f at %s" [llength $pins] $low $earliest $high $latest]
}

# core clocks: the port's own, and those generated at a cell that it clocks
set core_clocks {}
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  set feeds {}
  if {[get_property $clock is_generated]} {
    foreach source $sources {
      if {![sta::Pin_is_top_level_port $source]} {
        foreach input [get_pins -of_objects [get_cells -of_objects $source] -filter "direction==input"] {
          lappend feeds {*}[lmap item [get_property $input clocks] {get_name $item}]
        }
      }
    }
  } else {
    set feeds [lmap item $sources {get_full_name $item}]
  }
  if {[lsearch -exact $feeds $core_port] >= 0} {
    lappend core_clocks [get_name $clock]
  }
}

# insertion from the pad's input to every core register clock pin
# The board's driving cell into the bond pad is outside the limit.
set pad_latency [lindex [dict get [latencies [get_pins $core_pad/pad]] $core_port] 1]
line [format "port to pad %-22s %7.3f ns  driving cell into the bond pad, not counted" $core_port $pad_latency]
set insertions {}
foreach clock $core_clocks {
  foreach pin $pins_of($clock) {
    lappend insertions [list [expr {[late $pin $clock] - $pad_latency}] $pin $clock]
  }
}
if {[llength $insertions] == 0} {
  incr failures
  line "insertion no core register clock pins found  FAIL"
} else {
  set insertions [lsort -real -index 0 $insertions]
  lassign [lindex $insertions 0] low low_pin
  lassign [lindex $insertions end] high high_pin high_clock
  verdict "insertion from $core_pad/pad" $high $insertion_limit [expr {$high <= $insertion_limit}] \
    [format "%d pins of %s, %.3f at %s to %.3f at %s" [llength $insertions] [join $core_clocks {, }] \
      $low $low_pin $high $high_pin]
}

# srams against the registers that take their read data
# In shift every scan flop loads its scan input, so read data is taken in
# the other modes only.
if {$mode eq "shift"} {
  line "sram margins not a figure of shift, where no register takes read data"
} else {
  set sram_cells {}
  foreach master $sram_masters {
    lappend sram_cells {*}[get_cells -quiet -filter "ref_name == $master" *]
  }
  foreach cell [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $sram_cells] {
    set name [get_full_name $cell]
    set sram_pin [get_full_name [get_pins -of_objects $cell -filter "is_register_clock==1"]]
    set sram_latency [tcl::mathfunc::max {*}[lmap pair [dict values $latency_of($sram_pin)] {lindex $pair 1}]]
    set earliest ""
    set earliest_pin ""
    set outputs [get_pins -of_objects $cell -filter "direction==output"]
    foreach endpoint [get_fanout -from $outputs -endpoints_only -flat] {
      foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $endpoint] -filter "is_register_clock==1"] {
        set pin [get_full_name $clock_pin]
        if {$pin eq $sram_pin || ![info exists latency_of($pin)] || [dict size $latency_of($pin)] == 0} {
          continue
        }
        set latency [tcl::mathfunc::min {*}[lmap pair [dict values $latency_of($pin)] {lindex $pair 0}]]
        if {$earliest eq "" || $latency < $earliest} {
          set earliest $latency
          set earliest_pin $pin
        }
      }
    }
    if {$earliest eq ""} {
      incr failures
      line "sram $name no register takes its read data  FAIL"
      continue
    }
    set margin [expr {$earliest - $sram_latency}]
    verdict "sram $name" $margin $sram_limit [expr {$margin >= $sram_limit}] \
      [format "clock %.3f, read registers from %.3f at %s" $sram_latency $earliest $earliest_pin]
  }
}

line [expr {$failures ? "clock check: $failures failed" : "clock check: all passed"}]
close $report
exit [expr {$failures ? 1 : 0}]
