source [file join [file dirname [info script]] .. .. flow settings.tcl]
foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set core [$block getCoreArea]

# The ring keeps one TopMetal2 connection to the pad ring per net, the one
# nearest that net's first supply pad, so the whole core draws its current
# through one strap and around the ring.
foreach rail {VDD VSS} {
  set pad_name [lindex [lsearch -all -inline -glob [concat $pads(west) $pads(east) $pads(south) $pads(north)] \
    u_pad_[string tolower $rail]_*] 0]
  set pad [[$block findInst $pad_name] getBBox]
  set pad_x [expr {([$pad xMin] + [$pad xMax]) / 2}]
  set pad_y [expr {([$pad yMin] + [$pad yMax]) / 2}]
  set connections {}
  foreach wire [[$block findNet $rail] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2" || [$box getWireShapeType] ne "STRIPE"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x > [$core xMin] && $x < [$core xMax] && $y > [$core yMin] && $y < [$core yMax]} {
        continue
      }
      lappend connections [list [expr {hypot($x - $pad_x, $y - $pad_y)}] $box]
    }
  }
  set connections [lsort -real -index 0 $connections]
  foreach entry [lrange $connections 1 end] {
    odb::dbSBox_destroy [lindex $entry 1]
  }
  puts "$rail: removed [expr {[llength $connections] - 1}] of [llength $connections] TopMetal2 pad connections,\
    kept the one nearest $pad_name"
}

write_def $::env(WEAK_DEF)
