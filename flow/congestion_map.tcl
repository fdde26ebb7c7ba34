source [file join [file dirname [file normalize [info script]]] settings.tcl]
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(FLOW_DEF)
set_thread_count $::env(FLOW_THREADS)

# the flow's own layers and adjustments, so that the map shows the capacity that the router had
set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
gui::dump_heatmap Routing $::env(FLOW_OUT)/congestion.csv

# core and macro boxes for the map's regions
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set file [open $::env(FLOW_OUT)/regions.txt w]
set core [$block getCoreArea]
puts $file [format "core %.2f %.2f %.2f %.2f" [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    puts $file [format "macro %.2f %.2f %.2f %.2f %s" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$inst getName]]
  }
}
close $file

exit
