set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
set_thread_count $::env(IR_THREADS)
set start [clock seconds]

set mode $::env(IR_MODE)
set out $::env(IR_OUT)
set activity_file $::env(IR_VCD)
set supply_volts 1.2
set load_scale 1.25
set limit_pct 2.0
set min_net_share 90.0
file mkdir $out

if {![file exists $activity_file]} {
  puts "FAIL $mode: no activity file $activity_file"
  exit 1
}

# layout and typical libraries
foreach lef $lef_files {
  read_lef $lef
}
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_typ_1p20V_25C.lib
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# mode constraints with the clock tree built
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/$mode.sdc

# The chip's instance in the file is the scope whose own signals carry
# every port name, unless IR_SCOPE names it.
proc header_tokens {stream} {
  set header ""
  while {[gets $stream line] >= 0} {
    append header $line " "
    if {[string first {$enddefinitions} $line] >= 0} {
      break
    }
  }
  return [regexp -all -inline {\S+} $header]
}

proc vcd_scope {file ports} {
  set stream [open $file]
  set tokens [header_tokens $stream]
  close $stream
  set path {}
  set matched [dict create]
  for {set i 0} {$i < [llength $tokens]} {incr i} {
    switch -- [lindex $tokens $i] {
      {$scope} {
        lappend path [lindex $tokens [expr {$i + 2}]]
      }
      {$upscope} {
        set path [lrange $path 0 end-1]
      }
      {$var} {
        regsub {\[.*} [lindex $tokens [expr {$i + 4}]] {} name
        if {$name in $ports} {
          dict set matched [join $path /] $name 1
        }
      }
    }
  }
  dict for {scope names} $matched {
    if {[dict size $names] == [llength $ports]} {
      return $scope
    }
  }
  return ""
}

set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    regsub {\[.*} [$bterm getName] {} name
    lappend ports $name
  }
}
set ports [lsort -unique $ports]
if {[info exists ::env(IR_SCOPE)] && $::env(IR_SCOPE) ne ""} {
  set scope $::env(IR_SCOPE)
} else {
  set scope [vcd_scope $activity_file $ports]
  if {$scope eq ""} {
    puts "FAIL $mode: no scope of $activity_file holds the chip's ports"
    exit 1
  }
}

# Toggles and time high of each one-bit signal in the scope itself, with
# the window's length in seconds.
proc vcd_signals {file scope} {
  set stream [open $file]
  set path {}
  set unit 1e-12
  set tokens [header_tokens $stream]
  for {set i 0} {$i < [llength $tokens]} {incr i} {
    switch -- [lindex $tokens $i] {
      {$timescale} {
        set text [join [lrange $tokens [expr {$i + 1}] [expr {[lsearch -exact -start $i $tokens {$end}] - 1}]] ""]
        regexp {^(\d+)([munpf]?s)$} $text -> count suffix
        set unit [expr {$count * [dict get {s 1.0 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $suffix]}]
      }
      {$scope} {
        lappend path [lindex $tokens [expr {$i + 2}]]
      }
      {$upscope} {
        set path [lrange $path 0 end-1]
      }
      {$var} {
        if {[join $path /] eq $scope && [lindex $tokens [expr {$i + 2}]] == 1} {
          set name([lindex $tokens [expr {$i + 3}]]) [string trimleft [lindex $tokens [expr {$i + 4}]] \\]
        }
      }
    }
  }

  if {[array size name] == 0} {
    close $stream
    return [list 1.0 {}]
  }

  set first ""
  set now 0
  while {[gets $stream line] >= 0} {
    set head [string index $line 0]
    if {$head eq "#"} {
      set now [string range $line 1 end]
      if {$first eq ""} {
        set first $now
      }
      continue
    }
    if {$head in {0 1 x z X Z}} {
      set id [string range $line 1 end]
    } elseif {$head in {b B}} {
      lassign [split $line " "] bits id
      set head [string index $bits end]
    } else {
      continue
    }
    if {![info exists name($id)]} {
      continue
    }
    if {[info exists value($id)]} {
      if {$value($id) eq "1"} {
        set high($id) [expr {$high($id) + $now - $since($id)}]
      }
      if {"$value($id)$head" in {01 10}} {
        incr toggles($id)
      }
    } else {
      set high($id) 0
      set toggles($id) 0
    }
    set value($id) $head
    set since($id) $now
  }
  close $stream

  set span [expr {max(1, $now - $first)}]
  set signals [dict create]
  foreach id [array names value] {
    if {$value($id) eq "1"} {
      set high($id) [expr {$high($id) + $now - $since($id)}]
    }
    dict set signals $name($id) [list $toggles($id) [expr {double($high($id)) / $span}]]
  }
  return [list [expr {$span * $unit}] $signals]
}

proc annotated_pins {} {
  with_output_to_variable text {report_activity_annotation -report_annotated}
  set pins [dict create]
  foreach line [split $text \n] {
    if {[regexp {^\s+(vcd|user)\s+(\S+)$} $line -> origin pin]} {
      dict set pins $pin 1
    }
  }
  return $pins
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [string map {\\ {}} [$bterm getName]]
  }
  return $pins
}

proc has_any {pins found} {
  foreach pin $pins {
    if {[dict exists $found $pin]} {
      return 1
    }
  }
  return 0
}

# activity
# read_vcd takes signals that name pins, such as the ports and the pins of
# cells dumped with their own scopes. A file of the chip's nets alone gives
# each net's waveform to every pin on it, from the file read here.
read_vcd -scope $scope $activity_file
set found [annotated_pins]
set missing {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![has_any [net_pins $net] $found]} {
    lappend missing $net
  }
}
if {$missing ne {}} {
  lassign [vcd_signals $activity_file $scope] seconds signals
  foreach net $missing {
    set name [string map {\\ {}} [$net getName]]
    if {[dict exists $signals $name]} {
      lassign [dict get $signals $name] toggles duty
      foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]] {
        sta::set_power_pin_activity $pin [expr {$toggles / $seconds}] $duty
      }
    }
  }
  set found [annotated_pins]
}

# The summary's counts give the total. Its names for the kinds of
# annotation differ from the listing's, which is read for the pins.
with_output_to_variable annotation {report_activity_annotation}
set pin_total 0
foreach line [split $annotation \n] {
  if {[regexp {^\w+\s+(\d+)$} $line -> count]} {
    incr pin_total $count
  }
}
set pin_file [dict size $found]

# A net counts when any of its pins took the file's activity.
set net_total 0
set net_file 0
foreach net [$block getNets] {
  set pins [net_pins $net]
  if {[$net getSigType] in {POWER GROUND} || $pins eq {}} {
    continue
  }
  incr net_total
  incr net_file [has_any $pins $found]
}
set pin_share [expr {100.0 * $pin_file / max(1, $pin_total)}]
set net_share [expr {100.0 * $net_file / max(1, $net_total)}]
set coverage [format "activity from the file: %d of %d pins (%.1f%%), %d of %d nets (%.1f%%)" \
  $pin_file $pin_total $pin_share $net_file $net_total $net_share]
if {$net_share < $min_net_share} {
  puts $coverage
  puts [format "FAIL %s: %.1f%% of the nets took activity from %s at scope %s, under %.0f%%" \
    $mode $net_share $activity_file $scope $min_net_share]
  exit 1
}

# The grid is solved with the technology LEF's sheet and via resistances,
# as sign-off does, so setRC.tcl is not read. Its figures are fitted to
# signal wiring and would replace the LEF's on Metal1 to Metal5.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$design.spef
read_spef $out/$design.spef

# power
# Pad cells draw their whole Liberty power from the core rails in the
# grid, though part of it is the I/O supply's, so the drop errs high.
with_output_to_variable power_text {report_power}
set stream [open $out/power.rpt w]
puts $stream $power_text
close $stream
regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_text -> total_watts
set pad_watts 0.0
regexp -line {^Pad\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_text -> pad_watts

# source squares over each core supply pad's own pin
proc orient_point {orient x y} {
  switch $orient {
    R0 { return [list $x $y] }
    R90 { return [list [expr {-$y}] $x] }
    R180 { return [list [expr {-$x}] [expr {-$y}]] }
    R270 { return [list $y [expr {-$x}]] }
    MX { return [list $x [expr {-$y}]] }
    MY { return [list [expr {-$x}] $y] }
    MXR90 { return [list $y $x] }
    MYR90 { return [list [expr {-$y}] [expr {-$x}]] }
  }
}

proc placed_rect {inst x0 y0 x1 y1} {
  set orient [$inst getOrient]
  set master [$inst getMaster]
  lassign [orient_point $orient [$master getWidth] [$master getHeight]] outline_x outline_y
  lassign [$inst getLocation] origin_x origin_y
  set shift_x [expr {$origin_x - min(0, $outline_x)}]
  set shift_y [expr {$origin_y - min(0, $outline_y)}]
  lassign [orient_point $orient $x0 $y0] ax ay
  lassign [orient_point $orient $x1 $y1] bx by
  return [list [expr {min($ax, $bx) + $shift_x}] [expr {min($ay, $by) + $shift_y}] \
    [expr {max($ax, $bx) + $shift_x}] [expr {max($ay, $by) + $shift_y}]]
}

# The solver holds only nodes of the net's top layer at a source. Each
# shape of the pad's supply pin on that layer is tiled with squares of its
# own width, and the pad's ports are joined through the pin, so its ring
# side is fed as well. The VSS pad has no TopMetal2 port on that side.
proc write_sources {net volts file} {
  global block dbu pads
  set top_level 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
  set pattern u_pad_[string tolower [$net getName]]_*
  set names [lsearch -all -inline -glob [concat $pads(west) $pads(east) $pads(south) $pads(north)] $pattern]
  set stream [open $file w]
  set feeds {}
  foreach name $names {
    set inst [$block findInst $name]
    foreach term [$inst getITerms] {
      if {[$term getNet] eq $net} {
        set iterm $term
      }
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getRoutingLevel] != $top_level} {
          continue
        }
        lassign [placed_rect $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        set long [expr {max($x1 - $x0, $y1 - $y0)}]
        set side [expr {min($x1 - $x0, $y1 - $y0)}]
        set count [expr {int(ceil(double($long) / $side))}]
        for {set i 0} {$i < $count} {incr i} {
          set along [expr {($i + 0.5) / $count}]
          if {$x1 - $x0 >= $y1 - $y0} {
            set x [expr {$x0 + $along * ($x1 - $x0)}]
            set y [expr {($y0 + $y1) / 2.0}]
          } else {
            set x [expr {($x0 + $x1) / 2.0}]
            set y [expr {$y0 + $along * ($y1 - $y0)}]
          }
          puts $stream [format "%.3f,%.3f,%.3f,%g" [expr {$x / $dbu}] [expr {$y / $dbu}] \
            [expr {double($side) / $dbu}] $volts]
        }
      }
    }
    lappend feeds $name
  }
  close $stream
  return $feeds
}

# The worst drop is taken at the logic cells and macros, so pads, covers,
# fill and decap cells stay out of it.
set skipped_masters [dict create]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set types [lmap term [$master getMTerms] {$term getSigType}]
    if {[string match PAD* [$master getType]] || [$master getType] eq "COVER"
        || [lsearch -all -not -regexp $types {POWER|GROUND}] eq {}} {
      dict set skipped_masters [$master getName] 1
    }
  }
}
set skipped [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $skipped_masters [[$inst getMaster] getName]]} {
    dict set skipped [$inst getName] 1
  }
}

# static drop per rail at the mode's own load
set rail_volts [dict create VDD $supply_volts VSS 0.0]
dict for {rail volts} $rail_volts {
  set_pdnsim_net_voltage -net $rail -voltage $volts
}
set results {}
dict for {rail volts} $rail_volts {
  set feeds [write_sources [$block findNet $rail] $volts $out/$rail.vsrc]
  analyze_power_grid -net $rail -vsrc $out/$rail.vsrc -voltage_file $out/$rail.voltage.csv \
    -error_file $out/$rail.errors -enable_em -em_outfile $out/$rail.em.csv
  set worst 0.0
  set worst_at ""
  set stream [open $out/$rail.voltage.csv]
  set drops [open $out/$rail.drop.csv w]
  puts $drops "x,y,drop_mv"
  gets $stream
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] name terminal layer x y voltage
    if {[dict exists $skipped $name]} {
      continue
    }
    set drop [expr {abs($volts - $voltage)}]
    puts $drops [format "%s,%s,%.4f" $x $y [expr {1e3 * $drop}]]
    if {$drop > $worst} {
      set worst $drop
      set worst_at "$name ($x, $y)"
    }
  }
  close $stream
  close $drops

  # The current of a pad is what crosses the edge of its cell and bond pad.
  # The EM file gives each resistor's current without its sign, and every
  # crossing is taken to leave the pad, whose source holds the extreme
  # voltage of the rail. The sum over the pads against the current drawn
  # shows whether any current passes through a pad instead.
  set regions {}
  foreach name $feeds {
    set box [[$block findInst $name] getBBox]
    set bond [[$block findInst IO_BOND_$name] getBBox]
    lappend regions $name [list \
      [expr {min([$box xMin], [$bond xMin]) / double($dbu)}] [expr {min([$box yMin], [$bond yMin]) / double($dbu)}] \
      [expr {max([$box xMax], [$bond xMax]) / double($dbu)}] [expr {max([$box yMax], [$bond yMax]) / double($dbu)}]]
    set pad_amps($name) 0.0
  }
  set stream [open $out/$rail.em.csv]
  gets $stream
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 amps
    foreach {name region} $regions {
      lassign $region left bottom right top
      set inside0 [expr {$x0 >= $left && $x0 <= $right && $y0 >= $bottom && $y0 <= $top}]
      set inside1 [expr {$x1 >= $left && $x1 <= $right && $y1 >= $bottom && $y1 <= $top}]
      if {$inside0 != $inside1} {
        set pad_amps($name) [expr {$pad_amps($name) + $amps}]
      }
    }
  }
  close $stream
  set pad_currents {}
  foreach {name region} $regions {
    foreach side {west east south north} {
      if {$name in $pads($side)} {
        lappend pad_currents $name $side $pad_amps($name) $region
      }
    }
  }
  lappend results $rail $worst $worst_at $pad_currents
}

# The grid is linear, so the drop at 1.25 times every current is the
# solved drop scaled by 1.25 exactly.
set status 0
set lines {}
lappend lines [format "mode %s, core_clk %.3f ns, activity %s at scope %s, typical corner at %.2f V" \
  $mode [get_property [get_clocks core_clk] period] $activity_file $scope $supply_volts]
lappend lines [format "power %.2f mW, pads %.2f mW of it" [expr {1e3 * $total_watts}] [expr {1e3 * $pad_watts}]]
lappend lines $coverage
set drawn [expr {$total_watts / $supply_volts}]
set map [open $out/pads.csv w]
puts $map "rail,pad,side,left,bottom,right,top,current_ma"
foreach {rail worst worst_at pad_currents} $results {
  set scaled [expr {$load_scale * $worst}]
  set scaled_pct [expr {100.0 * $scaled / $supply_volts}]
  set verdict [expr {$scaled_pct <= $limit_pct ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set status 1
  }
  lappend lines [format "%s %s: %.2f mV (%.3f%%) at 1x, %.2f mV (%.3f%%) at %.2fx, limit %.1f%%" \
    $verdict $rail [expr {1e3 * $worst}] [expr {100.0 * $worst / $supply_volts}] \
    [expr {1e3 * $scaled}] $scaled_pct $load_scale $limit_pct]
  lappend lines "  worst at $worst_at"
  set pad_sum 0.0
  foreach {name side amps region} $pad_currents {
    lappend lines [format "  pad %-18s %-5s %6.2f mA" $name $side [expr {1e3 * $amps}]]
    puts $map [format "%s,%s,%s,%s,%.3f" $rail $name $side [join $region ,] [expr {1e3 * $amps}]]
    set pad_sum [expr {$pad_sum + $amps}]
  }
  lappend lines [format "  pads %.2f mA, drawn %.2f mA, at 1x" [expr {1e3 * $pad_sum}] [expr {1e3 * $drawn}]]
}
close $map
lappend lines [format "run time %d s" [expr {[clock seconds] - $start}]]
set stream [open $out/ir_drop.txt w]
foreach line $lines {
  puts $line
  puts $stream $line
}
close $stream
exit $status
