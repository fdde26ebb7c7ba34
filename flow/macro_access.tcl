source [file join [file dirname [file normalize [info script]]] settings.tcl]
source [file join [file dirname [file normalize [info script]]] macros.tcl]
foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(FLOW_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc micron {value} {
  return [expr {$value / double($::dbu)}]
}

proc touches {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

# a master shape in placed coordinates
proc placed_box {inst shape} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set origin [$inst getBBox]
  set x [$origin xMin]
  set y [$origin yMin]
  set corners {}
  foreach {px py} [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {
    switch [$inst getOrient] {
      R0 { lappend corners [expr {$x + $px}] [expr {$y + $py}] }
      R90 { lappend corners [expr {$x + $height - $py}] [expr {$y + $px}] }
      R180 { lappend corners [expr {$x + $width - $px}] [expr {$y + $height - $py}] }
      R270 { lappend corners [expr {$x + $py}] [expr {$y + $width - $px}] }
      MX { lappend corners [expr {$x + $px}] [expr {$y + $height - $py}] }
      MY { lappend corners [expr {$x + $width - $px}] [expr {$y + $py}] }
    }
  }
  lassign $corners x0 y0 x1 y1
  return [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
}

# the wires and vias of a routed net, as boxes on each layer
proc net_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set previous {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      set layer [$decoder getLayer]
      set half [expr {[$layer getWidth] / 2}]
      if {$previous ne {}} {
        lassign $previous px py
        lappend shapes [$layer getName] [list [expr {min($x, $px) - $half}] [expr {min($y, $py) - $half}] \
          [expr {max($x, $px) + $half}] [expr {max($y, $py) + $half}]]
      }
      set previous [list $x $y]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      if {$previous ne {}} {
        lassign $previous x y
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          lappend shapes [$layer getName] [list $x $y $x $y]
        }
      }
    }
  }
  return $shapes
}

# vias of the supply nets that land on Metal4
set landings {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
      if {[[$via getBottomLayer] getName] eq "Metal4"} {
        lappend landings [$net getName] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}

set failures 0
set report [open $::env(FLOW_REPORT) w]
foreach {side orient align names} $macro_rows {
  if {$side ne "west" && $side ne "east"} {
    continue
  }
  foreach name $names {
    set inst [macro_find $name]
    set reached 0
    set open {}
    set unused 0
    set supply_report {}
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set net [$iterm getNet]
      if {[$mterm getSigType] eq "SIGNAL"} {
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
          incr unused
          continue
        }
        set pins {}
        foreach mpin [$mterm getMPins] {
          foreach shape [$mpin getGeometry] {
            lappend pins [[$shape getTechLayer] getName] [placed_box $inst $shape]
          }
        }
        set found 0
        foreach {layer wire_box} [net_shapes $net] {
          foreach {pin_layer pin_box} $pins {
            if {$layer eq $pin_layer && [touches $wire_box $pin_box]} {
              set found 1
            }
          }
        }
        if {$found} {
          incr reached
        } else {
          lappend open [$mterm getName]
        }
      } elseif {$net ne "NULL"} {
        set shapes 0
        set landed 0
        foreach mpin [$mterm getMPins] {
          foreach shape [$mpin getGeometry] {
            incr shapes
            set pin_box [placed_box $inst $shape]
            foreach {via_net via_box} $landings {
              if {$via_net eq [$net getName] && [touches $via_box $pin_box]} {
                incr landed
                break
              }
            }
          }
        }
        lappend supply_report "[$mterm getName] on [$net getName]: $landed of $shapes shapes with vias"
        if {$landed == 0} {
          incr failures
        }
      }
    }
    puts $report "$name ($orient): $reached signal pins reached, [llength $open] open, $unused on no net or a net of one pin"
    if {[llength $open]} {
      puts $report "  open: [join [lrange $open 0 19] { }]"
      incr failures
    }
    foreach line $supply_report {
      puts $report "  $line"
    }
  }
}
close $report
exit [expr {$failures ? 1 : 0}]
