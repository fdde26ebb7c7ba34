source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/macros.tcl
set db [ord::get_db]

# scan flops before sizing, since they set the cell area
scan_swap_flops

# core from the utilization rule
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
  switch -glob [$master getType] {
    CORE* { set cell_area [expr {$cell_area + $area}] }
    BLOCK { set sram_area [expr {$sram_area + $area}] }
  }
}
set core_exact [expr {sqrt(($cell_area + $sram_area) / $core_utilization)}]

# a netlist short of the full design still gets a core that holds the srams
set extents [macro_extents]
set core_macros [macro_core_side $extents]
set core_side [expr {ceil(max($core_exact, $core_macros) / $core_grid) * $core_grid}]

# a derivative's settings may fix the core in grid steps instead
if {[info exists core_steps]} {
  set core_side [expr {$core_steps * $core_grid}]
  if {$core_side < $core_macros} {
    error "floorplan: $core_steps steps give [format %.2f $core_side] um, the srams need [format %.2f $core_macros] um"
  }
}

# pad ring depth from the I/O cells, the bond pad and the platform's seal ring offset
set io_height [micron [[$db findMaster sg13g2_IOPadIn] getHeight]]
set bondpad_size [micron [[$db findMaster $io_bondpad] getHeight]]
set config [open $platform_dir/config.mk]
regexp {IO_SEALRING_OFFSET\s*\?=\s*([0-9.]+)} [read $config] -> sealring_offset
close $config
set io_offset [expr {$bondpad_size + $sealring_offset}]
set ring_gap [expr {$pdn_ring_offset + 2 * $pdn_ring_width + $pdn_ring_spacing + $pdn_pad_clearance}]
set die_side [expr {ceil($core_side + 2 * ($io_offset + $io_height + $ring_gap))}]

# core on the site grid, so that it stays square after the rows snap
foreach lib [$db getLibs] {
  set site [$lib findSite $core_site]
  if {$site ne "NULL"} {
    set site_width [micron [$site getWidth]]
    set site_height [micron [$site getHeight]]
  }
}
set core_x [expr {round(($die_side - $core_side) / 2.0 / $site_width) * $site_width}]
set core_y [expr {round(($die_side - $core_side) / 2.0 / $site_height) * $site_height}]
initialize_floorplan -site $core_site \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_side}] [expr {$core_y + $core_side}]]

set core [$block getCoreArea]
set core_llx [micron [$core xMin]]
set core_lly [micron [$core yMin]]
set core_urx [micron [$core xMax]]
set core_ury [micron [$core yMax]]

# tracks on the cells' own grid
set row_origin [[lindex [$block getRows] 0] getOrigin]
set x_offset [expr {fmod([micron [lindex $row_origin 0]], $track_pitch_x)}]
set y_offset [expr {fmod([micron [lindex $row_origin 1]], $track_pitch_y)}]
foreach layer $signal_layers {
  make_tracks $layer -x_offset $x_offset -x_pitch $track_pitch_x -y_offset $y_offset -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

source $flow_dir/pad_ring.tcl

set macro_report [macro_place $extents [list $core_llx $core_lly $core_urx $core_ury]]
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $macro_spacing

set file [open $::env(FLOW_OUT)/floorplan.rpt w]
puts $file [format "cell area %.0f um2, sram area %.0f um2" $cell_area $sram_area]
puts $file [format "core side %.2f um from the rule, %.2f um for the srams, %.2f um on the grid%s" \
  $core_exact $core_macros $core_side [expr {[info exists core_steps] ? " ($core_steps steps, set)" : ""}]]
puts $file [format "io offset %.1f, io height %.1f, ring gap %.1f um" $io_offset $io_height $ring_gap]
puts $file [format "die %.0f x %.0f um, core %.2f %.2f %.2f %.2f" $die_side $die_side $core_llx $core_lly $core_urx $core_ury]
puts $file [format "utilization %.3f" [expr {($cell_area + $sram_area) / (($core_urx - $core_llx) * ($core_ury - $core_lly))}]]
puts $file [join $macro_report \n]
close $file

save_stage
