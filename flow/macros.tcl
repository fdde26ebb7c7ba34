proc macro_find {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [string match *${name}\[./\]* [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: [llength $found] instances for $name"
  }
  return [lindex $found 0]
}

proc macro_size {inst orient} {
  set master [$inst getMaster]
  set width [micron [$master getWidth]]
  set height [micron [$master getHeight]]
  if {$orient eq "R90" || $orient eq "R270"} {
    return [list $height $width]
  }
  return [list $width $height]
}

# length of each row and strip with its spacing, and the depth of the rows
proc macro_extents {} {
  set extents {}
  foreach {side orient align names} $::macro_rows {
    set length [expr {-$::macro_spacing}]
    set across 0
    foreach name $names {
      lassign [macro_size [macro_find $name] $orient] width height
      if {$side eq "north" || $side eq "south"} {
        set length [expr {$length + $width + $::macro_spacing}]
        set across [expr {max($across, $height)}]
      } else {
        set length [expr {$length + $height + $::macro_spacing}]
        set across [expr {max($across, $width)}]
      }
    }
    dict set extents $side [list $length $across]
  }
  return $extents
}

# smallest core side that holds the rows with their corner gaps and the strips between them
proc macro_core_side {extents} {
  set side 0
  foreach row {north south} {
    set side [expr {max($side, [lindex [dict get $extents $row] 0] + $::macro_corner_gap)}]
  }
  set rows [expr {[lindex [dict get $extents north] 1] + [lindex [dict get $extents south] 1] + 2 * $::macro_spacing}]
  foreach strip {west east} {
    set side [expr {max($side, $rows + [lindex [dict get $extents $strip] 0])}]
  }
  return $side
}

proc macro_set {inst orient x y} {
  $inst setOrient $orient
  $inst setLocation 0 0
  set box [$inst getBBox]
  $inst setLocation [expr {[dbu $x] - [$box xMin]}] [expr {[dbu $y] - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

# rows flush with the north and south core edges, strips centred between them
proc macro_place {extents core_box} {
  lassign $core_box llx lly urx ury
  set width [expr {$urx - $llx}]
  set height [expr {$ury - $lly}]
  set north_depth [lindex [dict get $extents north] 1]
  set south_depth [lindex [dict get $extents south] 1]
  set between [expr {$height - $north_depth - $south_depth - 2 * $::macro_spacing}]
  set report {}
  foreach row {north south} {
    set length [lindex [dict get $extents $row] 0]
    set spare [expr {$width - $length - $::macro_corner_gap}]
    lappend report [format "%s row %.2f of %.2f um, corner gap %.2f, spare %.2f" \
      $row $length $width [expr {$width - $length}] $spare]
    if {$spare < 0} {
      error "macros: the $row row needs [format %.2f [expr {-$spare}]] um more core width"
    }
  }
  foreach strip {west east} {
    set length [lindex [dict get $extents $strip] 0]
    set spare [expr {$between - $length}]
    lappend report [format "%s strip %.2f of %.2f um between the rows, spare %.2f" $strip $length $between $spare]
    if {$spare < 0} {
      error "macros: the $strip strip needs [format %.2f [expr {-$spare}]] um more core height"
    }
  }

  foreach {side orient align names} $::macro_rows {
    if {$align eq "east"} {
      set names [lreverse $names]
    }
    set along [expr {$align eq "east" ? $urx : $llx}]
    set strip_low [expr {$lly + $south_depth + $::macro_spacing + ($between - [lindex [dict get $extents $side] 0]) / 2.0}]
    set previous {}
    foreach name $names {
      set inst [macro_find $name]
      lassign [macro_size $inst $orient] macro_width macro_height
      switch $side {
        north { set x $along; set y [expr {$ury - $macro_height}] }
        south { set x [expr {$along - $macro_width}]; set y $lly }
        west { set x $llx; set y $strip_low }
        east { set x [expr {$urx - $macro_width}]; set y $strip_low }
      }
      set along [expr {$align eq "east" ? $x - $::macro_spacing : $x + $macro_width + $::macro_spacing}]
      macro_set $inst $orient $x $y
      lappend report [format "%s %s %s at %.2f %.2f" $name [[$inst getMaster] getName] $orient $x $y]

      # the channel to the previous macro of a row takes no cells
      if {$previous ne {}} {
        if {$x > [lindex $previous 0]} {
          lassign [list [lindex $previous 1] $x] low high
        } else {
          lassign [list [expr {$x + $macro_width}] [lindex $previous 0]] low high
        }
        set bottom [expr {$side eq "north" ? $ury - $north_depth : $lly}]
        set top [expr {$side eq "north" ? $ury : $lly + $south_depth}]
        odb::dbBlockage_create $::block [dbu $low] [dbu $bottom] [dbu $high] [dbu $top]
      }
      set previous [list $x [expr {$x + $macro_width}]]
    }
  }
  return $report
}
