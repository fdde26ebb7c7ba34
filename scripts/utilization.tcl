set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $root/$::env(FLOW_SETTINGS)
}

foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# cells and srams as placed, without fill and decap
set cell_count 0
set cell_area 0.0
set sram_count 0
set sram_area 0.0
set fill_count 0
set fill_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  switch -glob [$master getType] {
    CORE_SPACER {
      incr fill_count
      set fill_area [expr {$fill_area + $area}]
    }
    CORE* {
      incr cell_count
      set cell_area [expr {$cell_area + $area}]
    }
    BLOCK* {
      incr sram_count
      set sram_area [expr {$sram_area + $area}]
    }
  }
}

set report [open $::env(CHECK_REPORT) w]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set core_area [expr {$core_width * $core_height}]
set die [$block getDieArea]
puts $report [format "die %.2f x %.2f um, core %.2f x %.2f um (%.0f um2)" \
  [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] $core_width $core_height $core_area]
puts $report [format "standard cells %d, %.0f um2, antenna diodes and tie cells included" $cell_count $cell_area]
puts $report [format "srams %d, %.0f um2" $sram_count $sram_area]
puts $report [format "not counted: fill and decap %d, %.0f um2" $fill_count $fill_area]

lassign $check_utilization low high
if {$core_area <= 0} {
  puts $report "utilization FAIL  no core area"
  close $report
  exit 1
}
set utilization [expr {($cell_area + $sram_area) / $core_area}]
set ok [expr {$utilization >= $low && $utilization <= $high}]
puts $report [format "utilization %.3f  allowed %.2f to %.2f, floorplan start %.2f  %s" \
  $utilization $low $high $core_utilization [expr {$ok ? "PASS" : "FAIL"}]]
close $report
exit [expr {$ok ? 0 : 1}]
