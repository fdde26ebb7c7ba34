source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/macros.tcl

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid and ring
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} \
  -widths $pdn_ring_width -spacings $pdn_ring_spacing -core_offsets $pdn_ring_offset \
  -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $pdn_rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width [dict get $pdn_tm1 width] \
  -pitch [dict get $pdn_tm1 pitch] -offset [dict get $pdn_tm1 offset] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width [dict get $pdn_tm2 width] \
  -pitch [dict get $pdn_tm2 pitch] -offset [dict get $pdn_tm2 offset] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# sram rows: Metal5 across their upright Metal4 pins
set row_insts {}
set strip_insts {}
foreach {side orient align names} $macro_rows {
  foreach name $names {
    if {$side eq "north" || $side eq "south"} {
      lappend row_insts [[macro_find $name] getName]
    } else {
      lappend strip_insts [[macro_find $name] getName]
    }
  }
}
define_pdn_grid -macro -name sram_rows -instances $row_insts -voltage_domains CORE
add_pdn_stripe -grid sram_rows -layer Metal5 -width [dict get $pdn_row_m5 width] \
  -pitch [dict get $pdn_row_m5 pitch] -offset [dict get $pdn_row_m5 offset]
add_pdn_stripe -grid sram_rows -layer TopMetal1 -width [dict get $pdn_tm1 width] \
  -pitch [dict get $pdn_tm1 pitch] -offset [dict get $pdn_tm1 offset]
add_pdn_connect -grid sram_rows -layers {Metal4 Metal5}
add_pdn_connect -grid sram_rows -layers {Metal5 TopMetal1}
add_pdn_connect -grid sram_rows -layers {TopMetal1 TopMetal2}

# rotated strips: their Metal4 pins run east-west, so TopMetal1 crosses them on stacked vias
define_pdn_grid -macro -name sram_strips -instances $strip_insts -voltage_domains CORE
add_pdn_stripe -grid sram_strips -layer TopMetal1 -width [dict get $pdn_strip_tm1 width] \
  -pitch [dict get $pdn_strip_tm1 pitch] -offset [dict get $pdn_strip_tm1 offset]
add_pdn_connect -grid sram_strips -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram_strips -layers {TopMetal1 TopMetal2}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage
