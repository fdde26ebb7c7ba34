set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
set_thread_count $::env(FLOW_THREADS)

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $liberty($corner) {
    read_liberty -corner $corner $lib
  }
}

if {[info exists ::env(FLOW_IN)]} {
  read_db $::env(FLOW_IN)/$design.odb
} else {
  foreach lef $lef_files {
    read_lef $lef
  }
  read_verilog $::env(FLOW_NETLIST)
  link_design $design
}

source $platform_dir/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc micron {value} {
  return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc save_stage {} {
  write_db $::env(FLOW_OUT)/$::design.odb
  write_def $::env(FLOW_OUT)/$::design.def
}
