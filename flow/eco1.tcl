source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set db [ord::get_db]
set out $::env(FLOW_OUT)
set eco1_setup_margin 0.5
set log [open $out/eco1.rpt w]

proc note {text} {
  puts $::log $text
  puts "eco1: $text"
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco1: no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco1: no instance $name"
  }
  return $inst
}

proc is_fill {inst} {
  return [string match sg13g2_fill_* [[$inst getMaster] getName]]
}

# 1. the changed cones, found from the patched netlist
source $::env(ECO_PATCH)
note "registers changed: [llength $eco_changed_registers], added: [llength $eco_added_registers]"
foreach name [concat $eco_changed_registers $eco_added_registers] {
  note "  $name"
}

set start_cells [llength [$block getInsts]]
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] 1
  }
}

global_route -start_incremental

# 2. remove the dead cells, add the new ones, move the D pins
set removed {}
foreach name $eco_dead_cells {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  lappend removed [list $name [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
}

foreach name $eco_new_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "eco1: net $name exists already"
  }
  touch [odb::dbNet_create $block $name]
}

array set scan_master $scan_flop_map
set added {}
foreach cell $eco_new_cells {
  lassign $cell name master pins source
  if {[info exists scan_master($master)]} {
    set master $scan_master($master)
  }
  # bus brackets in a register's name are stored escaped, as the netlist reader stores them
  set inst [odb::dbInst_create $block [$db findMaster $master] [string map {[ \\[ ] \\]} $name]]
  foreach {pin net_name} $pins {
    set net [find_net $net_name]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend added $inst
}

foreach move [concat $eco_reconnect $eco_moved_loads] {
  lassign $move name pin old_name new_name
  set iterm [[find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old eq "NULL" || [$old getName] ne $old_name} {
    error "eco1: $name/$pin is not on $old_name"
  }
  $iterm disconnect
  $iterm connect [find_net $new_name]
  touch $old
}

# nets left without a driver or a load
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}

# 3. placement: each new cell goes to the nearest run of fill cells that
# holds it, beside the cells it connects to, and only those fill cells go
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set row_bottom {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  if {$row_bottom eq "" || $y < $row_bottom} {
    set row_bottom $y
  }
}
set row_count 0
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set index [expr {($y - $row_bottom) / $row_height}]
  lappend row_segments($index) [list $x [expr {$x + [$row getSiteCount] * $site_width}] [$row getOrient]]
  set row_count [expr {max($row_count, $index + 1)}]
}

proc row_index {y} {
  return [expr {($y - $::row_bottom) / $::row_height}]
}

# cells of each row, fill cells marked
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set index [row_index [$box yMin]]
  lappend row_cells($index) [list [$box xMin] [$box xMax] [is_fill $inst] [$inst getName]]
}

# targets: the mean place of the placed cells on each new cell's nets
proc target_of {inst placed_targets} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 12} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst} {
        continue
      }
      if {[$cell isPlaced]} {
        lassign [$cell getLocation] x y
      } elseif {[dict exists $placed_targets [$cell getName]]} {
        lassign [dict get $placed_targets [$cell getName]] x y
      } else {
        continue
      }
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

proc free_runs {index} {
  # spans of fill cells or empty sites between the row's other cells
  set runs {}
  if {![info exists ::row_segments($index)]} {
    return $runs
  }
  set cells [lsort -integer -index 0 [expr {[info exists ::row_cells($index)] ? $::row_cells($index) : {}}]]
  foreach segment $::row_segments($index) {
    lassign $segment x0 x1 orient
    set start $x0
    foreach cell $cells {
      lassign $cell left right fill
      if {$fill || $right <= $x0 || $left >= $x1} {
        continue
      }
      if {$left > $start} {
        lappend runs [list $start $left $x0 $orient]
      }
      set start [expr {max($start, $right)}]
    }
    if {$x1 > $start} {
      lappend runs [list $start $x1 $x0 $orient]
    }
  }
  return $runs
}

proc place_cells {cells} {
  global block row_cells row_count row_bottom row_height site_width fill_removed
  set targets [dict create]
  for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $cells {
      set target [target_of $inst $targets]
      if {[llength $target] == 2} {
        dict set targets [$inst getName] $target
      }
    }
  }
  foreach inst $cells {
    set name [$inst getName]
    if {![dict exists $targets $name]} {
      error "eco1: no placed neighbour for $name"
    }
    lassign [dict get $targets $name] tx ty
    set width [[$inst getMaster] getWidth]
    set home [row_index $ty]
    set best {}
    for {set step 0} {$step < 60} {incr step} {
      if {[llength $best] > 0 && [lindex $best 0] < $step * $row_height} {
        break
      }
      foreach index [lsort -unique [list [expr {$home - $step}] [expr {$home + $step}]]] {
        if {$index < 0 || $index >= $row_count} {
          continue
        }
        set y [expr {$row_bottom + $index * $row_height}]
        foreach run [free_runs $index] {
          lassign $run left right x0 orient
          if {$right - $left < $width} {
            continue
          }
          set x [expr {$x0 + round(double($tx - $width / 2 - $x0) / $site_width) * $site_width}]
          set x [expr {min(max($x, $left), $right - $width)}]
          set x [expr {$x0 + (($x - $x0 + $site_width - 1) / $site_width) * $site_width}]
          if {$x + $width > $right} {
            continue
          }
          set cost [expr {abs($x + $width / 2 - $tx) + abs($y - $ty)}]
          if {[llength $best] == 0 || $cost < [lindex $best 0]} {
            set best [list $cost $index $x $y $orient]
          }
        }
      }
    }
    if {[llength $best] == 0} {
      error "eco1: no room for $name"
    }
    lassign $best cost index x y orient

    # the fill cells under the new cell go, the rest of the run stays
    set kept {}
    foreach cell $row_cells($index) {
      lassign $cell left right fill cell_name
      if {$fill && $right > $x && $left < $x + $width} {
        odb::dbInst_destroy [find_inst $cell_name]
        lappend fill_removed $cell_name
      } else {
        lappend kept $cell
      }
    }
    lappend kept [list $x [expr {$x + $width}] 0 $name]
    set row_cells($index) $kept
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

set fill_removed {}
place_cells $added

# 3b. sizing of the new cells on placed wires, the old cells and nets held
set names_before [dict create]
foreach inst [$block getInsts] {
  dict set names_before [$inst getName] 1
}
set added_names [dict create]
foreach inst $added {
  dict set added_names [$inst getName] 1
}
set held [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $added_names [$inst getName]]} {
    $inst setDoNotTouch 1
    if {[$inst isPlaced] && ![$inst isFixed]} {
      dict set held [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
}
foreach net [$block getNets] {
  if {[lsearch -exact $eco_new_nets [$net getName]] < 0} {
    $net setDoNotTouch 1
  }
}
source $platform_dir/setRC.tcl
estimate_parasitics -placement
note "worst setup before sizing: [lindex [with_output_to_variable text {report_worst_slack -max -digits 3}; set text] end]"
repair_timing -setup -setup_margin $eco1_setup_margin
estimate_parasitics -placement
note "worst setup after sizing: [lindex [with_output_to_variable text {report_worst_slack -max -digits 3}; set text] end]"
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
dict for {name status} $held {
  [$block findInst $name] setPlacementStatus $status
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# sized and inserted cells placed again, in the same way
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $added_names $name] || ![dict exists $names_before $name]} {
    lappend resized $inst
  }
}
foreach index [array names row_cells] {
  set kept {}
  foreach cell $row_cells($index) {
    set cell_name [lindex $cell 3]
    if {![dict exists $added_names $cell_name]} {
      lappend kept $cell
    }
  }
  set row_cells($index) $kept
}
foreach inst $resized {
  $inst setPlacementStatus NONE
}
place_cells $resized
set added $resized
note "new cells after sizing: [llength $added]"
note "fill cells removed under new cells: [llength $fill_removed]"

# legal as placed: the placer sees every other cell fixed and moves nothing
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst isPlaced] && ![$inst isFixed]} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
foreach inst $added {
  lassign [$inst getLocation] x y
  note [format "  placed %-44s %-18s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [micron $x] [micron $y]]
}

# 4. clock: the new flops sit on the leaf of the configuration clock that
# the patch names; move each to the nearest leaf of the same tree with room
proc leaf_sinks {net} {
  return [expr {[llength [$net getITerms]] - 1}]
}
foreach name $eco_added_registers {
  set inst [find_inst $name]
  set iterm [$inst findITerm CLK]
  set leaf [$iterm getNet]
  regsub {^clknet_leaf_[0-9]+_} [$leaf getName] {} root
  lassign [$inst getLocation] fx fy
  set best $leaf
  set best_distance -1
  foreach net [$block getNets] {
    if {![string match "clknet_leaf_*_$root" [$net getName]]} {
      continue
    }
    regsub {^clknet_leaf_[0-9]+_} [$net getName] {} other_root
    if {$other_root ne $root || [leaf_sinks $net] > 8 - ($net eq $leaf ? 0 : 1)} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $fx) + abs($dy - $fy)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best ne $leaf} {
    $iterm disconnect
    $iterm connect $best
    touch $best
  }
  note "  clock of $name: [$best getName], [leaf_sinks $best] pins, driver [[[$best getFirstOutput] getInst] getName]"
}

# 5. scan: one new flop into each chain of its group, after the chain's
# flop nearest to it, so that the two chains of a group stay equal
# the scan input that a flop's output reaches, through hold buffers and
# inverter pairs: {flop-or-output-buffer SCD-or-A iterm}
proc scan_successor {inst} {
  set queue [list [[$inst findITerm Q] getNet]]
  set seen {}
  while {[llength $queue] > 0 && [llength $seen] < 64} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [lsearch -exact $seen $net] >= 0} {
      continue
    }
    lappend seen $net
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$cell eq $inst || [$iterm isOutputSignal]} {
        continue
      }
      if {$pin eq "SCD" || [string match scan_out_buffer_* [$cell getName]]} {
        return $iterm
      }
      if {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate|inv)} [[$cell getMaster] getName]]} {
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return NULL
}

proc chain_members {first} {
  set members {}
  set inst [find_inst $first]
  while {$inst ne "NULL"} {
    lappend members $inst
    set next [scan_successor $inst]
    if {$next eq "NULL" || [[$next getMTerm] getName] ne "SCD"} {
      break
    }
    set inst [$next getInst]
  }
  return $members
}

set report_in [open $::env(ECO_SCAN_REPORT_IN) r]
set report_lines [split [string trimright [read $report_in]] \n]
close $report_in
foreach line $report_lines {
  if {[regexp {^chain (\d+) length (\d+) groups (\S+) in \S+ out \S+ first (\S+) last} $line -> chain length group first]} {
    set chain_group($chain) $group
    set chain_first($chain) [string map {\\ {}} $first]
  }
}

set group_of_new {}
foreach name $eco_added_registers {
  set inst [find_inst $name]
  set group [scan_clock_group [[$inst findITerm CLK] getNet]]
  lappend group_of_new $group
}
set free_chains {}
foreach name $eco_added_registers group $group_of_new {
  set chains {}
  foreach {candidate value} [array get chain_group] {
    if {$value eq $group} {
      lappend chains $candidate
    }
  }
  set chain ""
  foreach candidate [lsort -integer $chains] {
    if {$chain eq "" && [lsearch -exact $free_chains $candidate] < 0} {
      set chain $candidate
    }
  }
  if {$chain eq ""} {
    set chain [lindex [lsort -integer $chains] 0]
  }
  lappend free_chains $chain

  set inst [find_inst $name]
  lassign [$inst getLocation] fx fy
  set members [chain_members $chain_first($chain)]
  set best {}
  foreach member $members {
    lassign [$member getLocation] x y
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {[llength $best] == 0 || $distance < [lindex $best 0]} {
      set best [list $distance $member]
    }
  }
  set member [lindex $best 1]
  set successor [scan_successor $member]
  if {$successor eq "NULL"} {
    error "eco1: no scan successor after [$member getName]"
  }
  set link [$successor getNet]
  set enable NULL
  foreach candidate [lsort -integer -index 0 [lmap other $members {
      lassign [$other getLocation] x y
      list [expr {abs($x - $fx) + abs($y - $fy)}] $other}]] {
    set net [[[lindex $candidate 1] findITerm SCE] getNet]
    if {[llength [$net getITerms]] - 1 < 8} {
      set enable $net
      break
    }
  }
  [$inst findITerm SCE] connect $enable
  [$inst findITerm SCD] connect $link
  $successor disconnect
  $successor connect [[$inst findITerm Q] getNet]
  touch $link
  touch [[$inst findITerm SCE] getNet]
  set chain_length($chain) [expr {[llength $members] + 1}]
  note "  scan: $name into chain $chain after [$member getName], chain length [expr {[llength $members] + 1}]"
  incr group_added($group)
}

# scan report of the patched layout
set report_out [open $out/scan_chains.rpt w]
foreach line $report_lines {
  if {[regexp {^group (\d+): (\d+) flops} $line -> group count]} {
    if {[info exists group_added($group)]} {
      set line "group $group: [expr {$count + $group_added($group)}] flops"
    }
  } elseif {[regexp {^chain (\d+) length (\d+) (.*)$} $line -> chain length rest]} {
    if {[info exists chain_length($chain)]} {
      set line "chain $chain length $chain_length($chain) $rest"
    }
  }
  puts $report_out $line
}
close $report_out

# 6. routing of the touched nets, then antennas
set rerouted 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
note "nets to route: $rerouted"
global_route -end_incremental

# 7. fill the gaps before routing, as in the first layout
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
detailed_route -output_drc $out/drc.rpt -verbose 1
check_antennas -report_file $out/antenna.rpt

# 8. what changed
set end_cells [llength [$block getInsts]]
note "cells removed: [llength $removed] logic, [llength $fill_removed] fill"
foreach item $removed {
  note "  removed $item"
}
note "cells added: [llength $added] logic, [expr {$end_cells - $start_cells - [llength $added] + [llength $removed] + [llength $fill_removed]}] fill or antenna"
note "instances: $start_cells before, $end_cells after"
set file [open $out/removed_fill.txt w]
puts $file [join $fill_removed \n]
close $file
close $log
save_stage
