set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
set share_limit 0.08
set hold_pattern {^hold[0-9]+$}

foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell groups by master class, fill and decap told apart by name
foreach group {standard fill decap antenna pad sram other} {
  set count($group) 0
  set area($group) 0.0
}
set hold_count 0
set hold_area 0.0
set hold_masters {}
set hold_sources {}
set delay_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set type [$master getType]
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  switch -glob $type {
    CORE_SPACER {
      set group [expr {[string match *decap* $master_name] ? "decap" : "fill"}]
    }
    CORE_ANTENNACELL { set group antenna }
    CORE* { set group standard }
    PAD* - COVER* { set group pad }
    BLOCK* { set group sram }
    default { set group other }
  }
  incr count($group)
  set area($group) [expr {$area($group) + $cell_area}]
  if {$group ne "standard"} {
    continue
  }
  if {[regexp $hold_pattern [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $cell_area}]
    dict incr hold_masters $master_name
    dict incr hold_sources [$inst getSourceType]
  } elseif {[string match *dlygate* $master_name]} {
    dict incr delay_cells "[regsub {[0-9]+$} [$inst getName] {}] $master_name"
  }
}

set report [open $::env(CHECK_REPORT) w]
foreach group {fill decap antenna pad sram other} {
  puts $report [format "not counted %-8s %6d cells %10.1f um2" $group $count($group) $area($group)]
}
puts $report [format "standard cells       %6d cells %10.1f um2" $count(standard) $area(standard)]
puts $report [format "hold buffers         %6d cells %10.1f um2, named %s, source %s" $hold_count $hold_area \
  [string trim $hold_pattern ^$] [join [lmap {key value} $hold_sources {string cat "$key $value"}] {, }]]
foreach {master number} [lsort -stride 2 -index 1 -integer -decreasing $hold_masters] {
  puts $report [format "  %-24s %6d" $master $number]
}
foreach {cells number} $delay_cells {
  puts $report [format "delay cells named otherwise, not counted: %s %s %d" {*}$cells $number]
}
if {$count(standard) == 0} {
  puts $report "hold share FAIL  no standard cells"
  close $report
  exit 1
}
set share [expr {$hold_area / $area(standard)}]
set ok [expr {$share < $share_limit}]
puts $report [format "hold share %.2f %% of the standard-cell area  limit under %.2f %%  %s" \
  [expr {100 * $share}] [expr {100 * $share_limit}] [expr {$ok ? "PASS" : "FAIL"}]]
close $report
exit [expr {$ok ? 0 : 1}]
