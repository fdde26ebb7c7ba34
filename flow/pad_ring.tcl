make_fake_io_site -name IOLibSite -width 1 -height $io_height
make_fake_io_site -name IOLibCSite -width $io_height -height $io_height
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# every pad must have a place in the pinout
set listed [concat $pads(north) $pads(east) $pads(south) $pads(west)]
foreach inst [$block getInsts] {
  if {[string match PAD* [[$inst getMaster] getType]] && [lsearch -exact $listed [$inst getName]] < 0} {
    error "pad ring: [$inst getName] has no side"
  }
}

place_pads -row IO_NORTH {*}$pads(north)
place_pads -row IO_EAST {*}$pads(east)
place_pads -row IO_SOUTH {*}$pads(south)
place_pads -row IO_WEST {*}$pads(west)

place_corners $io_corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}

# supply nets first, so that the ring joins the pads to them
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
connect_by_abutment

# bond pads centred on the pads, outside the I/O row
set bondpad_x [expr {([micron [[[ord::get_db] findMaster sg13g2_IOPadIn] getWidth]] - $bondpad_size) / 2.0}]
place_bondpad -bond $io_bondpad -offset [list $bondpad_x [expr {-$bondpad_size}]] {*}$listed
remove_io_rows
