source [file join [file dirname [info script]] .. flow settings.tcl]
foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc orient_point {orient x y} {
  switch $orient {
    R0 { return [list $x $y] }
    R90 { return [list [expr {-$y}] $x] }
    R180 { return [list [expr {-$x}] [expr {-$y}]] }
    R270 { return [list $y [expr {-$x}]] }
    MX { return [list $x [expr {-$y}]] }
    MY { return [list [expr {-$x}] $y] }
    MXR90 { return [list $y $x] }
    MYR90 { return [list [expr {-$y}] [expr {-$x}]] }
  }
}

proc placed_rect {inst box} {
  set orient [$inst getOrient]
  set master [$inst getMaster]
  lassign [orient_point $orient [$master getWidth] [$master getHeight]] outline_x outline_y
  lassign [$inst getLocation] origin_x origin_y
  set shift_x [expr {$origin_x - min(0, $outline_x)}]
  set shift_y [expr {$origin_y - min(0, $outline_y)}]
  lassign [orient_point $orient [$box xMin] [$box yMin]] ax ay
  lassign [orient_point $orient [$box xMax] [$box yMax]] bx by
  return [list [expr {min($ax, $bx) + $shift_x}] [expr {min($ay, $by) + $shift_y}] \
    [expr {max($ax, $bx) + $shift_x}] [expr {max($ay, $by) + $shift_y}]]
}

# Shapes touching along an edge are joined, shapes meeting at a corner are not.
proc touches {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$overlap_x >= 0 && $overlap_y >= 0 && ($overlap_x > 0 || $overlap_y > 0)}]
}

proc shares_layer {layers others} {
  foreach layer $layers {
    if {$layer in $others} {
      return 1
    }
  }
  return 0
}

# grid shapes of each net outside the core: rings, pad straps and their vias
foreach rail {VDD VSS} {
  set shapes($rail) {}
  foreach wire [[$block findNet $rail] getSWires] {
    foreach box [$wire getWires] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box xMax] > [$core xMin] && [$box xMin] < [$core xMax]
          && [$box yMax] > [$core yMin] && [$box yMin] < [$core yMax]} {
        continue
      }
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      lappend shapes($rail) [list $layers $rect [$box getWireShapeType]]
    }
  }
}

# A pad is joined when the shapes of its net lead from its own supply pin to
# that net's ring, without the pad ring's rails, which are pins of every
# pad cell and filler and are not searched.
set status 0
set joined 0
set supply_pads {}
foreach side {west east south north} {
  foreach name $pads($side) {
    if {[regexp {^u_pad_(vdd|vss)_} $name -> rail]} {
      lappend supply_pads $side $name [string toupper $rail]
    }
  }
}
foreach {side name rail} $supply_pads {
  set inst [$block findInst $name]
  set net [$block findNet $rail]
  set reached {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne $net} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        lappend reached [list [list [[$box getTechLayer] getName]] [placed_rect $inst $box] PIN]
      }
    }
  }

  set left $shapes($rail)
  set front $reached
  set straps {}
  set ring 0
  while {$front ne {} && !$ring} {
    set next {}
    set rest {}
    foreach shape $left {
      lassign $shape layers rect type
      set from_type ""
      foreach from $front {
        lassign $from from_layers from_rect from_type
        if {[shares_layer $layers $from_layers] && [touches $rect $from_rect]} {
          break
        }
        set from_type ""
      }
      if {$from_type eq ""} {
        lappend rest $shape
        continue
      }
      if {$type eq "RING"} {
        set ring 1
      }

      # straps on the pin itself or on vias standing on it
      set tag STRAP
      if {$from_type eq "PIN" && [llength $layers] == 2} {
        set tag PIN
      } elseif {$from_type eq "PIN" && $type ne "RING"} {
        lassign $rect x0 y0 x1 y1
        set width [expr {$side in {west east} ? $y1 - $y0 : $x1 - $x0}]
        lappend straps [format "%s %.2f um" [lindex $layers 0] [expr {double($width) / $dbu}]]
      }
      lappend next [list $layers $rect $tag]
    }
    set left $rest
    set front $next
  }

  set strap_text "no strap on its pin"
  if {$straps ne {}} {
    set strap_text "[llength $straps] on its pin ([join $straps {, }])"
  }
  if {$ring} {
    incr joined
    puts [format "pass %-18s %-5s %s: %s, joined to the %s ring" $name $side $rail $strap_text $rail]
  } else {
    set status 1
    puts [format "FAIL %-18s %-5s %s: %s, no path of its own to the %s ring" $name $side $rail $strap_text $rail]
  }
}
puts [format "pad straps: %d of %d core supply pads joined to the core ring  %s" \
  $joined [expr {[llength $supply_pads] / 3}] [expr {$status ? "FAIL" : "PASS"}]]
exit $status
