source [file join [file dirname [info script]] .. .. flow settings.tcl]
foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]

# Every strap of the pad's net over the pad goes, so the pad keeps only the
# pad ring's rails to its neighbours.
set pad [[$block findInst $::env(CUT_PAD)] getBBox]
regexp {^u_pad_(vdd|vss)_} $::env(CUT_PAD) -> rail
set removed 0
foreach wire [[$block findNet [string toupper $rail]] getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} {
      continue
    }
    if {[$box xMax] > [$pad xMin] && [$box xMin] < [$pad xMax] && [$box yMax] > [$pad yMin] && [$box yMin] < [$pad yMax]} {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "$::env(CUT_PAD): removed $removed straps"
write_def $::env(CUT_DEF)
