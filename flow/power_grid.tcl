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

# straps from the core supply pads
# pdngen joins a pad by a strap one layer above the pad's top supply pin,
# across the pad's edge. The TopMetal2 plate of the VDD pad leaves no layer
# above it, and on the north and south edges the layer above TopMetal1 is
# that of the ring's own sides, which cuts the strap short of the ring and
# drops it. Those pads are joined here from their own pins, in the parts of
# the pin that keep tm2_wide_space from the other rail's shapes.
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

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)}]
}

proc grow {rect margin} {
  lassign $rect x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# parts of the span from low to high outside every blocked span
proc free_spans {low high blocked} {
  set spans [list [list $low $high]]
  foreach block $blocked {
    lassign $block block_low block_high
    set next {}
    foreach span $spans {
      lassign $span span_low span_high
      if {$block_high <= $span_low || $block_low >= $span_high} {
        lappend next $span
        continue
      }
      if {$block_low > $span_low} {
        lappend next [list $span_low $block_low]
      }
      if {$block_high < $span_high} {
        lappend next [list $block_high $span_high]
      }
    }
    set spans $next
  }
  return $spans
}

# supply shapes by net, rings apart
foreach rail {VDD VSS} {
  set supply_shapes($rail) {}
  set rings($rail) {}
  foreach wire [[$block findNet $rail] getSWires] {
    foreach box [$wire getWires] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
        if {[$box getWireShapeType] eq "RING"} {
          lappend rings($rail) [list [lindex $layers 0] $rect]
        }
      }
      lappend supply_shapes($rail) [list $layers $rect]
    }
  }
}

# A top-metal line wider than 30 um needs slits, so a wide span is cut into
# fingers of at most pdn_pad_strap_max, tm2_wide_space apart.
proc strap_fingers {low high} {
  set step $::grid_step
  set widest [dbu $::pdn_pad_strap_max]
  set gap [expr {int(ceil(double([dbu $::tm2_wide_space]) / $step)) * $step}]
  set count [expr {int(ceil(double($high - $low + $gap) / ($widest + $gap)))}]
  set count [expr {max($count, 1)}]
  set width [expr {($high - $low - ($count - 1) * $gap) / $count / $step * $step}]
  set fingers {}
  for {set index 0} {$index < $count} {incr index} {
    set start [expr {$low + $index * ($width + $gap)}]
    lappend fingers [list $start [expr {$start + $width}]]
  }
  return $fingers
}

# TopVia2 arrays at the pitch and the larger enclosure of viagen67
set tech [[ord::get_db] getTech]
set grid_step [$tech getManufacturingGrid]
set via_cut [dbu 0.9]
set via_pitch [dbu 1.96]
set via_enclosure [dbu 0.55]
set clearance [dbu $tm2_wide_space]
set strap_min [dbu $pdn_pad_strap_min]
set strap_report {}
foreach side {north south west east} {
  if {![dict exists $pdn_pad_straps $side]} {
    continue
  }

  # across runs from the pad to the core, along follows the pad row
  set across [expr {$side in {north south} ? 1 : 0}]
  set along [expr {1 - $across}]
  set inward [expr {$side in {south west} ? 1 : -1}]
  foreach name $pads($side) {
    if {![regexp {^u_pad_(vdd|vss)_} $name -> rail]} {
      continue
    }
    set rail [string toupper $rail]
    if {![dict exists $pdn_pad_straps $side $rail]} {
      continue
    }
    set layer [dict get $pdn_pad_straps $side $rail]
    set other [expr {$rail eq "VDD" ? "VSS" : "VDD"}]
    set net [$block findNet $rail]
    set inst [$block findInst $name]

    # the pad's pin nearest the core on the strap's layer
    set pin {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne $net} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] ne $layer} {
            continue
          }
          set rect [placed_rect $inst $box]
          set edge [lindex $rect [expr {$inward > 0 ? $across + 2 : $across}]]
          if {$pin eq {} || $inward * $edge > $inward * $pin_edge} {
            set pin $rect
            set pin_edge $edge
          }
        }
      }
    }
    if {$pin eq {}} {
      error "pad straps: $name has no $rail pin on $layer"
    }

    # the side of the pad's own ring facing it
    set ring_far {}
    foreach ring $rings($rail) {
      lassign $ring ring_layer rect
      set length [expr {[lindex $rect [expr {$along + 2}]] - [lindex $rect $along]}]
      set depth [expr {[lindex $rect [expr {$across + 2}]] - [lindex $rect $across]}]
      set near [lindex $rect [expr {$inward > 0 ? $across : $across + 2}]]
      set far [lindex $rect [expr {$inward > 0 ? $across + 2 : $across}]]
      if {$length > $depth && $inward * ($near - $pin_edge) > 0
          && ($ring_far eq {} || $inward * $near < $inward * $ring_near)} {
        set ring_near $near
        set ring_far $far
      }
    }
    if {$ring_far eq {}} {
      error "pad straps: no $rail ring side faces $name"
    }

    # the other rail's shapes and pad pins near the strap beyond the pin
    set beyond $pin
    lset beyond [expr {$inward > 0 ? $across : $across + 2}] $pin_edge
    lset beyond [expr {$inward > 0 ? $across + 2 : $across}] $ring_far
    set near_beyond [grow $beyond $clearance]
    set blockers {}
    foreach shape $supply_shapes($other) {
      lassign $shape layers rect
      if {$layer in $layers && [overlaps $rect $near_beyond]} {
        lappend blockers $rect
      }
    }
    foreach pad_inst [$block getInsts] {
      if {![string match PAD* [[$pad_inst getMaster] getType]]} {
        continue
      }
      set bbox [$pad_inst getBBox]
      if {![overlaps [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] $near_beyond]} {
        continue
      }
      foreach iterm [$pad_inst getITerms] {
        if {[$iterm getNet] eq $net} {
          continue
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
          foreach box [$mpin getGeometry] {
            set rect [placed_rect $pad_inst $box]
            if {[[$box getTechLayer] getName] eq $layer && [overlaps $rect $near_beyond]} {
              lappend blockers $rect
            }
          }
        }
      }
    }
    set blocked [lmap rect $blockers {
      list [expr {[lindex $rect $along] - $clearance}] [expr {[lindex $rect [expr {$along + 2}]] + $clearance}]
    }]

    set wire [odb::dbSWire_create $net ROUTED]
    set tech_layer [$tech findLayer $layer]
    set widths {}
    set cuts 0
    set fingers {}
    foreach span [free_spans [lindex $pin $along] [lindex $pin [expr {$along + 2}]] $blocked] {
      lassign $span low high
      set low [expr {int(ceil(double($low) / $grid_step)) * $grid_step}]
      set high [expr {int(floor(double($high) / $grid_step)) * $grid_step}]
      lappend fingers {*}[strap_fingers $low $high]
    }
    foreach finger $fingers {
      lassign $finger low high
      if {$high - $low < $strap_min} {
        continue
      }
      set strap $pin
      lset strap $along $low
      lset strap [expr {$along + 2}] $high
      lset strap [expr {$inward > 0 ? $across + 2 : $across}] $ring_far
      odb::dbSBox_create $wire $tech_layer {*}$strap STRIPE
      lappend widths [format %.2f [micron [expr {$high - $low}]]]

      # vias where the strap crosses its ring on the other top layer, clear of vias there
      foreach ring $rings($rail) {
        lassign $ring ring_layer rect
        if {$ring_layer eq $layer || ![overlaps $rect $strap]} {
          continue
        }
        set cross [list [expr {max([lindex $rect 0], [lindex $strap 0])}] [expr {max([lindex $rect 1], [lindex $strap 1])}] \
          [expr {min([lindex $rect 2], [lindex $strap 2])}] [expr {min([lindex $rect 3], [lindex $strap 3])}]]
        set via_blocked {}
        foreach rail_name {VDD VSS} {
          foreach shape $supply_shapes($rail_name) {
            lassign $shape layers rect
            if {[llength $layers] == 2 && "TopMetal2" in $layers && [overlaps $rect [grow $cross $via_pitch]]} {
              lappend via_blocked [list [expr {[lindex $rect $along] - $via_pitch}] \
                [expr {[lindex $rect [expr {$along + 2}]] + $via_pitch}]]
            }
          }
        }
        set depth [expr {[lindex $cross [expr {$across + 2}]] - [lindex $cross $across]}]
        foreach via_span [free_spans [lindex $cross $along] [lindex $cross [expr {$along + 2}]] $via_blocked] {
          lassign $via_span via_low via_high
          set count_along [expr {($via_high - $via_low - 2 * ($via_enclosure + $grid_step) + $via_pitch - $via_cut) / $via_pitch}]
          set count_across [expr {($depth - 2 * ($via_enclosure + $grid_step) + $via_pitch - $via_cut) / $via_pitch}]
          if {$count_along < 1 || $count_across < 1} {
            continue
          }
          set rows [expr {$across ? $count_across : $count_along}]
          set columns [expr {$across ? $count_along : $count_across}]
          set via_name pad_via_${rows}x${columns}
          set via [$block findVia $via_name]
          if {$via eq "NULL"} {
            set params [odb::dbViaParams]
            $params setBottomLayer [$tech findLayer TopMetal1]
            $params setCutLayer [$tech findLayer TopVia2]
            $params setTopLayer [$tech findLayer TopMetal2]
            $params setXCutSize $via_cut
            $params setYCutSize $via_cut
            $params setXCutSpacing [expr {$via_pitch - $via_cut}]
            $params setYCutSpacing [expr {$via_pitch - $via_cut}]
            foreach setter {setXBottomEnclosure setYBottomEnclosure setXTopEnclosure setYTopEnclosure} {
              $params $setter $via_enclosure
            }
            $params setNumCutRows $rows
            $params setNumCutCols $columns
            set via [odb::dbVia_create $block $via_name]
            $via setViaGenerateRule [$tech findViaGenerateRule viagen67]
            $via setViaParams $params
          }
          set centre [list 0 0]
          lset centre $along [expr {($via_low + $via_high) / 2 / $grid_step * $grid_step}]
          lset centre $across [expr {([lindex $cross $across] + [lindex $cross [expr {$across + 2}]]) / 2 / $grid_step * $grid_step}]
          odb::dbSBox_create $wire $via {*}$centre STRIPE
          incr cuts [expr {$rows * $columns}]
        }
      }
    }
    if {$widths eq {}} {
      set widths none
    }
    lappend strap_report [format "%-18s %-5s %s %s: %s um, %d cuts" $name $side $rail $layer [join $widths " + "] $cuts]
  }
}
puts "pad straps:\n[join $strap_report \n]"

check_power_grid -net VDD
check_power_grid -net VSS

save_stage
