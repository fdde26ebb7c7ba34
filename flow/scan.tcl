proc scan_clock_group {net {depth 0}} {
  global scan_group_cache scan_group_gates
  if {$net eq "NULL" || $depth > 24} {
    return -1
  }
  set key [$net getName]
  if {[info exists scan_group_cache($key)]} {
    return $scan_group_cache($key)
  }
  set group -1
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set name [$inst getName]
    for {set index 0} {$index < [llength $scan_group_gates]} {incr index} {
      if {[string match [lindex $scan_group_gates $index] $name]} {
        set group $index
      }
    }
    if {$group < 0} {
      switch -glob [[$inst getMaster] getName] {
        *lgcp* { set inputs CLK }
        *mux2* { set inputs {A1 A0} }
        *buf* - *inv* - *dlygate* { set inputs A }
        default { set inputs {} }
      }
      foreach pin $inputs {
        set group [scan_clock_group [[$inst findITerm $pin] getNet] [expr {$depth + 1}]]
        if {$group >= 0} {
          break
        }
      }
    }
  }
  set scan_group_cache($key) $group
  return $group
}

proc scan_pad_net {pad pin} {
  set inst [$::block findInst $pad]
  if {$inst eq "NULL"} {
    error "scan: no pad instance $pad"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "scan: $pad/$pin is not connected"
  }
  return $net
}

proc scan_swap_flops {} {
  global block scan_flop_map scan_enable_pad
  set db [ord::get_db]
  array set scan_master $scan_flop_map
  set enable [scan_pad_net $scan_enable_pad p2c]
  set swapped 0
  set skipped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![info exists scan_master($master)]} {
      continue
    }
    if {[scan_clock_group [[$inst findITerm CLK] getNet]] < 0} {
      incr skipped
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {$net ne "NULL" && ![$net isSpecial] && $pin ne "SCD" && $pin ne "SCE"} {
        lappend connections $pin $net
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster $scan_master($master)] $name]
    foreach {pin net} $connections {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped, $skipped outside the clock groups"
}

# serpentine order in horizontal bands, so that neighbours in a chain are near
proc scan_order {flops} {
  set band [dbu $::scan_band]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc scan_is_sync_first {inst} {
  foreach pattern $::scan_sync_first_stage {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc scan_q_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc scan_stitch {report} {
  global block scan_flop_map scan_chains scan_in_pad scan_out_mux scan_out_pin scan_buffer
  set scan_masters [dict values $scan_flop_map]
  set groups [llength $::scan_group_gates]
  for {set group 0} {$group < $groups} {incr group} {
    set members($group) {}
  }
  foreach inst [$block getInsts] {
    if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    set group [scan_clock_group [[$inst findITerm CLK] getNet]]
    if {$group >= 0} {
      lappend members($group) $inst
      set group_of($inst) $group
    }
  }

  # each group's flops in location order, cut into its own chains
  set per_group [expr {$scan_chains / $groups}]
  if {$per_group * $groups != $scan_chains} {
    error "scan: $scan_chains chains do not divide among $groups groups"
  }
  set total 0
  for {set group 0} {$group < $groups} {incr group} {
    set sequence [scan_order $members($group)]
    set count [llength $sequence]
    incr total $count
    if {$count < $per_group} {
      error "scan: group $group has $count flops for $per_group chains"
    }
    set start 0
    for {set part 0} {$part < $per_group} {incr part} {
      set chain [expr {$group * $per_group + $part}]
      set length [expr {$count / $per_group + ($part < $count % $per_group)}]
      set flops [lrange $sequence $start [expr {$start + $length - 1}]]
      incr start $length

      # a synchronizer's first stage may not end a chain
      set last [expr {$length - 1}]
      if {[scan_is_sync_first [lindex $flops $last]]} {
        for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
          set candidate [lindex $flops $index]
          if {![scan_is_sync_first $candidate]} {
            set flops [lreplace $flops $index $index [lindex $flops $last]]
            set flops [lreplace $flops $last $last $candidate]
            break
          }
        }
        if {[scan_is_sync_first [lindex $flops $last]]} {
          error "scan: chain $chain can only end on a synchronizer's first stage"
        }
      }
      set chain_flops($chain) $flops
    }
  }

  # the scan output nets: the tied data input of each output mux
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set out_net($chain) NULL
  }
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![string match *u_scan_output* $name]} {
      continue
    }
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
      if {[string match [format $scan_out_mux $chain] $name]} {
        set out_net($chain) [[$inst findITerm $scan_out_pin] getNet]
      }
    }
  }

  set buffer_master [[ord::get_db] findMaster $scan_buffer]
  set file [open $report w]
  for {set group 0} {$group < $groups} {incr group} {
    puts $file "group $group: [llength $members($group)] flops"
  }
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set source [scan_pad_net [format $scan_in_pad $chain] p2c]
    set source_name [$source getName]
    foreach inst $chain_flops($chain) {
      set iterm [$inst findITerm SCD]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $source
      set source [scan_q_net $inst]
    }

    set crossings {}
    set previous -1
    foreach inst $chain_flops($chain) {
      if {$group_of($inst) != $previous} {
        lappend crossings $group_of($inst)
        set previous $group_of($inst)
      }
    }
    set sink $out_net($chain)
    set last [lindex $chain_flops($chain) end]
    puts $file [format "chain %d length %d groups %s in %s out %s first %s last %s" $chain \
      [llength $chain_flops($chain)] [join $crossings ,] $source_name \
      [expr {$sink eq "NULL" ? "none" : [$sink getName]}] [[lindex $chain_flops($chain) 0] getName] [$last getName]]
    if {$sink eq "NULL"} {
      puts "scan: chain $chain ends unconnected, since the netlist has no mux [format $scan_out_mux $chain]"
      continue
    }

    # the tie that held the scan output low is replaced by a buffer from the last flop
    foreach iterm [$sink getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$tie getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $tie
        }
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $sink
    lassign [$last getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  close $file
  puts "scan: $total flops in $scan_chains chains"
}
