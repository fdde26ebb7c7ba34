source [file join [file dirname [info script]] .. .. flow settings.tcl]
foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set core [$block getCoreArea]

# The ring keeps one strap to the pads per net, the narrowest one nearest
# that net's first supply pad, so the whole core draws its current through
# one strap and around the ring. A wide strap of a supply pad's own would
# carry it within the limit.
foreach rail {VDD VSS} {
  set pad_name [lindex [lsearch -all -inline -glob [concat $pads(west) $pads(east) $pads(south) $pads(north)] \
    u_pad_[string tolower $rail]_*] 0]
  set pad [[$block findInst $pad_name] getBBox]
  set pad_x [expr {([$pad xMin] + [$pad xMax]) / 2}]
  set pad_y [expr {([$pad yMin] + [$pad yMax]) / 2}]
  set connections {}
  foreach wire [[$block findNet $rail] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni {TopMetal1 TopMetal2} || [$box getWireShapeType] ne "STRIPE"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x > [$core xMin] && $x < [$core xMax] && $y > [$core yMin] && $y < [$core yMax]} {
        continue
      }
      set width [expr {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
      lappend connections [list $width [expr {hypot($x - $pad_x, $y - $pad_y)}] $box]
    }
  }
  set connections [lsort -integer -index 0 [lsort -real -index 1 $connections]]
  foreach entry [lrange $connections 1 end] {
    odb::dbSBox_destroy [lindex $entry 2]
  }
  puts [format "%s: removed %d of %d pad straps, kept a %.2f um one nearest %s" $rail \
    [expr {[llength $connections] - 1}] [llength $connections] [expr {[lindex $connections 0 0] / double([$block getDbUnitsPerMicron])}] $pad_name]
}

write_def $::env(WEAK_DEF)
