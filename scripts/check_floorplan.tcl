set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $root/$::env(FLOW_SETTINGS)
}
if {[info exists ::env(CHECK_DEF)]} {
  set def_file $::env(CHECK_DEF)
} else {
  set def_file $root/build/place/$design.def
}
foreach lef $lef_files {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {name ok detail} {
  if {$ok} {
    puts "pass  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc box {object} {
  set bbox [$object getBBox]
  return [list [um [$bbox xMin]] [um [$bbox yMin]] [um [$bbox xMax]] [um [$bbox yMax]]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
lassign $core_box core_llx core_lly core_urx core_ury
set die [$block getDieArea]
set die_box [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]

# utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  switch -glob [$master getType] {
    CORE_SPACER { }
    CORE* { set cell_area [expr {$cell_area + $area}] }
    BLOCK { set macro_area [expr {$macro_area + $area}] }
  }
}
set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
lassign $check_utilization low high
result utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.3f of a %.0f x %.0f um core (cells %.0f um2, srams %.0f um2, allowed %.2f to %.2f)" \
    $utilization [expr {$core_urx - $core_llx}] [expr {$core_ury - $core_lly}] $cell_area $macro_area $low $high]
result square [expr {abs(($core_urx - $core_llx) - ($core_ury - $core_lly)) < 0.01 \
  && abs([lindex $die_box 2] - [lindex $die_box 3]) < 0.01}] \
  [format "die %.2f x %.2f um" [lindex $die_box 2] [lindex $die_box 3]]

# pinout: the side of every pad, found from the port that it drives or reads
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad" && [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      set port_of([[$iterm getInst] getName]) [plain [$bterm getName]]
    }
  }
}
proc pad_side {inst} {
  lassign [box $inst] x0 y0 x1 y1
  lassign $::die_box dx0 dy0 dx1 dy1
  set distance [dict create north [expr {$dy1 - $y1}] south [expr {$y0 - $dy0}] east [expr {$dx1 - $x1}] west [expr {$x0 - $dx0}]]
  return [lindex [lsort -stride 2 -index 1 -real $distance] 0]
}
set port_sides {
  ts_in_* west ts_out_* east core_clk east spi_* south irq south rst_n south test_mode south scan_en south
}
set supplies {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}
set pad_faults {}
foreach side {north east south west} {
  set found($side) {}
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} {
    continue
  }
  set side [pad_side $inst]
  lassign [box $inst] x0 y0 x1 y1
  set along [expr {$side eq "north" || $side eq "south" ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
  lappend found($side) [list $along [$inst getName] $master]
  if {[info exists port_of([$inst getName])]} {
    set port $port_of([$inst getName])
    set wanted {}
    foreach {pattern port_side} $port_sides {
      if {$wanted eq {} && [string match $pattern $port]} {
        set wanted $port_side
      }
    }
    if {$wanted ne $side} {
      lappend pad_faults "$port on the $side side"
    }
  } elseif {[lsearch -exact $supplies $master] < 0} {
    lappend pad_faults "[$inst getName] has no port"
  }
}
foreach side {north east south west} {
  set masters {}
  foreach pad $found($side) {
    lappend masters [lindex $pad 2]
  }
  foreach supply $supplies {
    if {[lsearch -exact $masters $supply] < 0} {
      lappend pad_faults "no $supply on the $side side"
    }
  }
  set ordered {}
  foreach pad [lsort -real -index 0 $found($side)] {
    lappend ordered [lindex $pad 1]
  }
  if {[join $ordered] ne [join $pads($side)]} {
    lappend pad_faults "the $side side is not in the order of the pinout"
  }
}
set northernmost [lindex [lsort -real -index 0 $found(east)] end 1]
if {![info exists port_of($northernmost)] || $port_of($northernmost) ne "core_clk"} {
  lappend pad_faults "$northernmost, not core_clk, is the northernmost east pad"
}
set corners 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $io_corner} {
    incr corners
  }
}
if {$corners != 4} {
  lappend pad_faults "$corners corner cells"
}
set pad_count [expr {[llength $found(north)] + [llength $found(east)] + [llength $found(south)] + [llength $found(west)]}]
result pad_ring [expr {[llength $pad_faults] == 0}] \
  [expr {[llength $pad_faults] ? [join $pad_faults {; }] : "$pad_count pads, [llength $found(north)] north, [llength $found(east)] east, [llength $found(south)] south, [llength $found(west)] west"}]

# srams: orientation, edge, order, spacing and fit
proc macro_find {name} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [string match *${name}\[./\]* [$inst getName]]} {
      return $inst
    }
  }
  return NULL
}
set macro_faults {}
set macro_boxes {}
set facing {north south south north west east east west}
foreach {side orient align names} $macro_rows {
  set row_boxes($side) {}
  foreach name $names {
    set inst [macro_find $name]
    if {$inst eq "NULL"} {
      lappend macro_faults "$name is missing"
      continue
    }
    set macro_box [box $inst]
    lassign $macro_box x0 y0 x1 y1
    lappend macro_boxes $name $macro_box
    lappend row_boxes($side) $macro_box
    if {[$inst getOrient] ne $orient} {
      lappend macro_faults "$name is [$inst getOrient], not $orient"
    }
    set edge [dict get [dict create north [expr {$core_ury - $y1}] south [expr {$y0 - $core_lly}] \
      east [expr {$core_urx - $x1}] west [expr {$x0 - $core_llx}]] $side]
    if {abs($edge) > 0.01} {
      lappend macro_faults [format "%s is %.2f um off the %s core edge" $name $edge $side]
    }
    if {$x0 < $core_llx || $y0 < $core_lly || $x1 > $core_urx || $y1 > $core_ury} {
      lappend macro_faults "$name lies outside the core"
    }

    # pin side from the placed pins, against the side that faces the logic
    set signal_boxes {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        lappend signal_boxes [box $iterm]
      }
    }
    set sides {}
    foreach pin $signal_boxes {
      lassign $pin px0 py0 px1 py1
      set distance [dict create north [expr {$y1 - $py1}] south [expr {$py0 - $y0}] east [expr {$x1 - $px1}] west [expr {$px0 - $x0}]]
      set pin_side [lindex [lsort -stride 2 -index 1 -real $distance] 0]
      if {[lsearch -exact $sides $pin_side] < 0} {
        lappend sides $pin_side
      }
    }
    set wanted [dict get $facing $side]
    result "pin_side $name" [expr {$sides eq $wanted}] "[llength $signal_boxes] signal pins on the $sides edge, facing $wanted wanted"
  }
}
foreach side {north south} {
  set boxes [lsort -real -index 0 $row_boxes($side)]
  for {set index 1} {$index < [llength $boxes]} {incr index} {
    set gap [expr {[lindex $boxes $index 0] - [lindex $boxes [expr {$index - 1}] 2]}]
    if {$gap < $macro_spacing - 0.001} {
      lappend macro_faults [format "%.2f um between neighbours in the %s row" $gap $side]
    }
  }
}
set north_gap [expr {$core_urx - [lindex [lsort -real -index 2 $row_boxes(north)] end 2]}]
set south_gap [expr {[lindex [lsort -real -index 0 $row_boxes(south)] 0 0] - $core_llx}]
foreach {corner gap} [list northeast $north_gap southwest $south_gap] {
  if {$gap < $macro_corner_gap} {
    lappend macro_faults [format "%.2f um left at the %s corner" $gap $corner]
  }
}
set north_low [lindex [lsort -real -index 1 $row_boxes(north)] 0 1]
set south_high [lindex [lsort -real -index 3 $row_boxes(south)] end 3]
foreach side {west east} {
  foreach strip $row_boxes($side) {
    if {[lindex $strip 3] > $north_low - $macro_spacing + 0.001 || [lindex $strip 1] < $south_high + $macro_spacing - 0.001} {
      lappend macro_faults "the $side strip does not fit between the rows"
    }
  }
}
foreach {name_a box_a} $macro_boxes {
  foreach {name_b box_b} $macro_boxes {
    if {$name_a < $name_b && [overlap $box_a $box_b]} {
      lappend macro_faults "$name_a overlaps $name_b"
    }
  }
}
result macros [expr {[llength $macro_faults] == 0}] \
  [expr {[llength $macro_faults] ? [join $macro_faults {; }] : [format "8 srams placed, corner gaps %.2f (northeast) and %.2f um (southwest)" $north_gap $south_gap]}]

# keep-outs: halos and placement blockages
set keepouts {}
foreach {name macro_box} $macro_boxes {
  lassign $macro_box x0 y0 x1 y1
  lappend keepouts "halo of $name" [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
}
foreach blockage [$block getBlockages] {
  lappend keepouts "blockage" [box $blockage]
}
set intruders {}
foreach inst [$block getInsts] {
  if {![string match CORE* [[$inst getMaster] getType]]} {
    continue
  }
  set cell_box [box $inst]
  foreach {name keepout} $keepouts {
    if {[overlap $cell_box $keepout]} {
      lappend intruders "[plain [$inst getName]] in the $name"
      break
    }
  }
}
result keepouts [expr {[llength $intruders] == 0}] \
  [expr {[llength $intruders] ? "[llength $intruders] cells, first [lindex $intruders 0]" : "[expr {[llength $keepouts] / 2}] keep-outs free of cells"}]

# scan chains, traced through buffers from the scan inputs
set scan_masters {}
foreach {plain_master scan_master} $scan_flop_map {
  lappend scan_masters $scan_master
}
proc repeater {inst} {
  switch -glob [[$inst getMaster] getName] {
    sg13g2_buf_* -
    sg13g2_dlygate* { return 0 }
    sg13g2_inv_* { return 1 }
  }
  return -1
}
proc clock_group {net {depth 0}} {
  if {$net eq "NULL" || $depth > 24} {
    return -1
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return -1
  }
  set inst [$driver getInst]
  set index 0
  foreach pattern $::scan_group_gates {
    if {[string match $pattern [$inst getName]]} {
      return $index
    }
    incr index
  }
  switch -glob [[$inst getMaster] getName] {
    *lgcp* { set inputs CLK }
    *mux2* { set inputs {A0 A1} }
    *buf* - *inv* - *dlygate* { set inputs A }
    default { set inputs {} }
  }
  foreach pin $inputs {
    set group [clock_group [[$inst findITerm $pin] getNet] [expr {$depth + 1}]]
    if {$group >= 0} {
      return $group
    }
  }
  return -1
}
# loads behind buffers and inverters, with the number of inversions on the way
proc loads {net {parity 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set invert [repeater $inst]
    if {$invert >= 0} {
      set out [[$inst findITerm [expr {$invert ? "Y" : "X"}]] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[loads $out [expr {$parity ^ $invert}]]
      }
    } else {
      lappend found [list $iterm $parity]
    }
  }
  return $found
}

# nets on the way from a chain's last flop, through buffers and inverters,
# each with the number of inversions on the way
proc chain_tail {net {parity 0}} {
  set nets [list [list $net $parity]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set invert [repeater $inst]
    if {[$iterm isInputSignal] && $invert >= 0} {
      set out [[$inst findITerm [expr {$invert ? "Y" : "X"}]] getNet]
      if {$out ne "NULL"} {
        lappend nets {*}[chain_tail $out [expr {$parity ^ $invert}]]
      }
    }
  }
  return $nets
}

proc port_net {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    return NULL
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set pad [$iterm getInst]
    foreach pin {p2c c2p} {
      set core_pin [$pad findITerm $pin]
      if {$core_pin ne "NULL" && [$core_pin getNet] ne "NULL"} {
        return [$core_pin getNet]
      }
    }
  }
  return NULL
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0} {
    set group [clock_group [[$inst findITerm CLK] getNet]]
    if {$group >= 0} {
      lappend scan_flops $inst
      set group_of($inst) $group
    }
  }
}

set chain_faults {}
set end_faults {}
set lengths {}
set stitched 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [port_net "ts_in_data\[$chain\]"]
  set length 0
  set groups {}
  set last NULL
  while {$net ne "NULL"} {
    set next {}
    foreach load [loads $net] {
      lassign $load iterm parity
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend next [$iterm getInst]
        if {$parity} {
          lappend chain_faults "chain $chain reaches [plain [[$iterm getInst] getName]] inverted"
        }
      }
    }
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      lappend chain_faults "chain $chain forks"
      break
    }
    set flop [lindex $next 0]
    if {[info exists on_chain($flop)]} {
      lappend chain_faults "chain $chain meets [plain [$flop getName]] again"
      break
    }
    set on_chain($flop) $chain
    incr length
    if {![info exists group_of($flop)]} {
      lappend chain_faults "chain $chain holds [plain [$flop getName]], which is in no clock group"
      break
    }
    if {[llength $groups] && $group_of($flop) > [lindex $groups end]} {
      lappend chain_faults "chain $chain passes from group [lindex $groups end] to the later group $group_of($flop)"
    }
    if {[lindex $groups end] ne $group_of($flop)} {
      lappend groups $group_of($flop)
    }
    set last $flop
    set net [[$flop findITerm Q] getNet]
  }
  lappend lengths $length
  incr stitched $length
  if {$last eq "NULL"} {
    lappend chain_faults "chain $chain is empty"
    continue
  }
  foreach pattern $scan_sync_first_stage {
    if {[string match $pattern [$last getName]]} {
      lappend chain_faults "chain $chain ends on the synchronizer stage [plain [$last getName]]"
    }
  }
  set reaches 0
  foreach candidate [chain_tail [[$last findITerm Q] getNet]] {
    lassign $candidate tail_net parity
    if {$tail_net eq "NULL"} {
      continue
    }
    foreach iterm [$tail_net getITerms] {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq $scan_out_pin &&
          [string match [format $scan_out_mux $chain] [plain [[$iterm getInst] getName]]]} {
        if {$parity} {
          lappend end_faults "chain $chain reaches [format $scan_out_mux $chain]/$scan_out_pin inverted"
        } else {
          set reaches 1
        }
      }
    }
  }
  if {!$reaches} {
    lappend end_faults "chain $chain does not end on [format $scan_out_mux $chain]/$scan_out_pin"
  }
  lappend chain_groups "$chain:[join $groups ,]"
  set chain_group_list($chain) [join $groups ,]
}
set unstitched [expr {[llength $scan_flops] - $stitched}]
if {$unstitched != 0} {
  lappend chain_faults "$unstitched clock-group flops are on no chain"
}
lappend chain_faults {*}$end_faults
result chains [expr {[llength $chain_faults] == 0}] \
  [expr {[llength $chain_faults] ? "[llength $chain_faults] faults: [join [lrange $chain_faults 0 4] {; }]" : "$scan_chains chains of $lengths flops, groups [join $chain_groups { }]"}]

# each group within its tolerance of a quarter of the flops, with its own chains of equal length
set group_count [llength $scan_group_gates]
set per_group [expr {$scan_chains / $group_count}]
set group_faults {}
for {set group 0} {$group < $group_count} {incr group} {
  set group_size($group) 0
}
foreach flop $scan_flops {
  incr group_size($group_of($flop))
}
set share [expr {double([llength $scan_flops]) / $group_count}]
set sizes {}
for {set group 0} {$group < $group_count} {incr group} {
  lappend sizes $group_size($group)
  if {abs($group_size($group) - $share) > $scan_group_tolerance * $share} {
    lappend group_faults [format "group %d holds %d flops, off a share of %.0f by more than %.0f%%" \
      $group $group_size($group) $share [expr {100 * $scan_group_tolerance}]]
  }
  set group_lengths {}
  for {set part 0} {$part < $per_group} {incr part} {
    set chain [expr {$group * $per_group + $part}]
    set chain_in [expr {[info exists chain_group_list($chain)] ? $chain_group_list($chain) : "none"}]
    if {$chain_in ne $group} {
      lappend group_faults "chain $chain lies in groups $chain_in, not in group $group alone"
    }
    lappend group_lengths [lindex $lengths $chain]
  }
  set spread [expr {[tcl::mathfunc::max {*}$group_lengths] - [tcl::mathfunc::min {*}$group_lengths]}]
  if {$spread > $scan_balance} {
    lappend group_faults "group $group chain lengths $group_lengths differ by $spread"
  }
}
result scan_groups [expr {[llength $group_faults] == 0}] \
  [expr {[llength $group_faults] ? "[llength $group_faults] faults: [join [lrange $group_faults 0 4] {; }]" : "groups of [join $sizes /] flops, $per_group chains within each"}]

# scan enable tree
set enable [port_net scan_en]
set tree_faults {}
set widest 0
set tree [list [list $enable 0]]
set reached 0
set inverted 0
while {[llength $tree]} {
  lassign [lindex $tree 0] net parity
  set tree [lrange $tree 1 end]
  set fanout 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr fanout
    set inst [$iterm getInst]
    set invert [repeater $inst]
    if {$invert >= 0} {
      lappend tree [list [[$inst findITerm [expr {$invert ? "Y" : "X"}]] getNet] [expr {$parity ^ $invert}]]
    } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
      if {$parity} {
        incr inverted
      } else {
        incr reached
      }
    }
  }
  set widest [expr {max($widest, $fanout)}]
}
set scan_enables [llength $scan_flops]
if {$inverted} {
  lappend tree_faults "$inverted scan enables are inverted"
}
if {$reached < $scan_enables} {
  lappend tree_faults "[expr {$scan_enables - $reached}] scan flops are not on scan_en"
}
if {$widest > $place_max_fanout} {
  lappend tree_faults "a net of the scan_en tree drives $widest loads"
}
result scan_enable [expr {[llength $tree_faults] == 0}] \
  [expr {[llength $tree_faults] ? [join $tree_faults {; }] : "$reached scan enables, widest fanout $widest"}]

# routing layers against the signal layers of the specification, and TM2.bR on the supply wires
set top_layer $signal_top_layer
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set layer_faults {}
foreach layer [list $min_signal_layer $max_signal_layer {*}$signal_layers] {
  if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
    lappend layer_faults "$layer lies above $top_layer"
  }
}
if {$max_signal_layer ne $top_layer} {
  lappend layer_faults "signals stop at $max_signal_layer, the limit is $top_layer"
}
set routed 0
set high_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  incr routed
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      incr high_nets
      break
    }
  }
}
if {$high_nets} {
  lappend layer_faults "$high_nets signal nets above $top_layer"
}
result routing_layers [expr {[llength $layer_faults] == 0}] \
  [expr {[llength $layer_faults] ? [join $layer_faults {; }] : "signals on $min_signal_layer to $max_signal_layer, $routed routed nets checked"}]

set shapes {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "TopMetal2"} {
        lappend shapes [list [um [$sbox xMin]] [um [$sbox yMin]] [um [$sbox xMax]] [um [$sbox yMax]]]
      }
    }
  }
}
set spacing_faults 0
set first_fault {}
foreach a $shapes {
  lassign $a ax0 ay0 ax1 ay1
  if {min($ax1 - $ax0, $ay1 - $ay0) <= $tm2_wide} {
    continue
  }
  foreach b $shapes {
    lassign $b bx0 by0 bx1 by1
    set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
    if {$run_x > $tm2_wide_run && $run_y < 0} {
      set space [expr {-$run_y}]
    } elseif {$run_y > $tm2_wide_run && $run_x < 0} {
      set space [expr {-$run_x}]
    } else {
      continue
    }
    if {$space < $tm2_wide_space} {
      incr spacing_faults
      if {$first_fault eq {}} {
        set first_fault [format "%.2f um at %.1f %.1f" $space $ax0 $ay0]
      }
    }
  }
}
result tm2_wide_spacing [expr {$spacing_faults == 0}] \
  [expr {$spacing_faults ? "$spacing_faults pairs closer than $tm2_wide_space um, first $first_fault" : "[llength $shapes] TopMetal2 supply shapes, none closer than $tm2_wide_space um to a wide line over $tm2_wide_run um"}]

puts [expr {$failures ? "floorplan check: $failures failed" : "floorplan check: all passed"}]
exit [expr {$failures ? 1 : 0}]
