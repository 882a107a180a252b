# ============================================================================
# scan.tcl : scan flop swap and chain stitching
# ============================================================================

# ----------------------------------------------------------------------------
# Netlist procedures
# ----------------------------------------------------------------------------
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc iterm_of {inst name} {
  $inst findITerm $name
}

proc connect_pin {inst name net} {
  set iterm [iterm_of $inst $name]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "scan: [$inst getName] has no pin $name"
  }
  $iterm connect $net
}

proc is_register {inst} {
  regexp {^(S?DF|DFF)} [[$inst getMaster] getName]
}

# Clock source of a register: the port or cell output above its clock pin,
# looking through clock gates, buffers and inverters (an odd count is kept).
proc clock_root {inst} {
  set net [[iterm_of $inst CLK] getNet]
  set inverted 0
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return "[[lindex [$net getBTerms] 0] getName]$inverted"
    }
    set driver [net_driver $net]
    if {$driver eq ""} { return "undriven:[$net getName]" }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[iterm_of $cell CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      if {[regexp {INV} $master]} { set inverted [expr {!$inverted}] }
      set net [[iterm_of $cell A] getNet]
    } else {
      return "[$cell getName]/[[$driver getMTerm] getName]$inverted"
    }
  }
  return "unclocked"
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Swap: every flop to its scan twin, enable on scan_en
# ----------------------------------------------------------------------------
# The kit's DFFHQN and SDFH both have QN only, so the swap keeps every
# functional connection and only adds SI and SE.
proc scan_swap {scan_enable excluded} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![is_register $inst] || [regexp {^SDF} $master]} continue
    if {[matches_any [$inst getName] $excluded]
        || ![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
      lappend kept "[$inst getName] $master"
      continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} { error "scan: no twin for $master" }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[iterm_of $inst $pin] getNet]
    }
    set origin [$inst getOrigin]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { connect_pin $flop $pin $net }
    }
    connect_pin $flop SE $enable_net
    if {$status ne "NONE"} {
      $flop setOrigin {*}$origin
      $flop setPlacementStatus $status
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped, [llength $kept] left out"
  foreach line $kept { puts "scan: left out $line" }
  return $swapped
}

# ----------------------------------------------------------------------------
# Stitch: chains by location after a first placement
# ----------------------------------------------------------------------------
# A chain's first stage of a synchronizer is a flop whose D comes straight
# from a register of another clock.
proc sync_first_stage {inst root} {
  set net [[iterm_of $inst D] getNet]
  if {$net eq "NULL"} { return 0 }
  set driver [net_driver $net]
  if {$driver eq ""} { return 0 }
  set source [$driver getInst]
  if {![is_register $source]} { return 0 }
  set source_root [clock_root $source]
  expr {$source_root ne $root}
}

# Serpentine order in 2 * count upright strips, so that each chain runs up
# one strip and down the next and starts and ends at the south edge.
proc serpentine {flops count} {
  set xs {}
  foreach flop $flops { lappend xs [lindex [$flop getOrigin] 0] }
  set xs [lsort -integer $xs]
  set low [lindex $xs 0]
  set span [expr {max(1, [lindex $xs end] - $low + 1)}]
  set strips [expr {2 * $count}]
  set keyed {}
  foreach flop $flops {
    lassign [$flop getOrigin] x y
    set strip [expr {min($strips - 1, ($x - $low) * $strips / $span)}]
    set key [expr {$strip % 2 ? -$y : $y}]
    lappend keyed [list $strip $key $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc free_scan_ports {base direction} {
  set block [ord::get_db_block]
  set ports {}
  foreach bterm [$block getBTerms] {
    if {![regexp "^${base}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} continue
    set net [$bterm getNet]
    if {$direction eq "in"} {
      set free [expr {[llength [$net getITerms]] == 0}]
    } else {
      set masters [tie_source $net]
      set free [expr {![llength $masters] || [string match TIE* [lindex $masters end]]}]
    }
    if {$free} { lappend ports [list $index $bterm] }
  }
  set result {}
  foreach item [lsort -integer -index 0 $ports] { lappend result [lindex $item 1] }
  return $result
}

# Cells between a port net and its tie cell, if it is tied
proc tie_source {net} {
  set masters {}
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    lappend masters $master
    if {![regexp {^BUF} $master]} break
    set net [[iterm_of $cell A] getNet]
  }
  return $masters
}

# Drops cells whose outputs drive nothing, as the tie cells behind scan outputs
proc remove_dangling {cells} {
  while {[llength $cells]} {
    set next {}
    foreach cell $cells {
      set loads 0
      set inputs {}
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
          incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        } else {
          lappend inputs $net
        }
      }
      if {$loads} continue
      foreach net $inputs {
        set driver [net_driver $net]
        if {$driver ne ""} { lappend next [$driver getInst] }
      }
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} { odb::dbNet_destroy $net }
      }
      odb::dbInst_destroy $cell
    }
    set cells [lsort -unique $next]
  }
}

proc scan_stitch {chains limit excluded scan_enable gate_cell report {clock_ports {}}} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  set groups {}
  set firsts {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
    if {[matches_any [$inst getName] $excluded]} continue
    dict lappend groups [clock_root $inst] $inst
  }
  set total 0
  dict for {root flops} $groups { incr total [llength $flops] }
  if {$total == 0} { error "scan: no scan flops" }

  # Chains a clock, in proportion to its flops
  set counts {}
  set given 0
  dict for {root flops} $groups {
    set count [expr {max(1, int(round(double($chains) * [llength $flops] / $total)))}]
    dict set counts $root $count
    incr given $count
  }
  set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  dict incr counts $largest [expr {$chains - $given}]

  set scan_ins  [free_scan_ports scan_in in]
  set scan_outs [free_scan_ports scan_out out]
  if {[llength $scan_ins] != $chains || [llength $scan_outs] != $chains} {
    error "scan: $chains chains, but [llength $scan_ins] free scan inputs and [llength $scan_outs] tied scan outputs"
  }

  # Order, cut and keep synchronizer first stages off the ends
  set built {}
  dict for {root flops} $groups {
    set count [dict get $counts $root]
    set ordered [serpentine $flops $count]
    set size [llength $ordered]
    if {($size + $count - 1) / $count > $limit} {
      error "scan: $size flops of $root do not fit $count chains of $limit"
    }
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
      set length [expr {$size / $count + ($chain < $size % $count)}]
      set members [lrange $ordered $start [expr {$start + $length - 1}]]
      incr start $length
      for {set tries 0} {$tries < $length
           && [sync_first_stage [lindex $members end] $root]} {incr tries} {
        set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
      }
      lappend built [list [lindex [[lindex $members 0] getOrigin] 0] $root $members]
    }
  }

  # Chains of a clock named in clock_ports take the port pairs given there,
  # so that the tester knows each port's clock. The other chains take the
  # remaining pairs west to east.
  set fixed {}
  set taken {}
  foreach chain [lsort -integer -index 0 $built] {
    set root [lindex $chain 1]
    if {![dict exists $clock_ports $root]} continue
    dict lappend fixed $root $chain
  }
  set assigned {}
  dict for {root ports} $clock_ports {
    set own [expr {[dict exists $fixed $root] ? [dict get $fixed $root] : {}}]
    if {[llength $own] != [llength $ports]} {
      error "scan: [llength $own] chains of $root for the [llength $ports] ports $ports"
    }
    foreach chain $own index $ports {
      lappend assigned [list $index $chain]
      lappend taken $index
    }
  }
  set index 0
  foreach chain [lsort -integer -index 0 $built] {
    if {[dict exists $clock_ports [lindex $chain 1]]} continue
    while {$index in $taken} { incr index }
    lappend assigned [list $index $chain]
    incr index
  }

  # Each scan output is gated by the enable, since the ports are held low in
  # functional mode.
  set gate [$db findMaster $gate_cell]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set out [open $report w]
  foreach item [lsort -integer -index 0 $assigned] {
    lassign $item index chain
    lassign $chain x root members
    set scan_in  [lindex $scan_ins $index]
    set scan_out [lindex $scan_outs $index]

    set previous [$scan_in getNet]
    foreach flop $members {
      connect_pin $flop SI $previous
      set previous [[iterm_of $flop QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_[$flop getName]"]
        connect_pin $flop QN $previous
      }
    }

    set port_net [$scan_out getNet]
    set driver [net_driver $port_net]
    if {$driver ne ""} {
      set old [$driver getInst]
      $driver disconnect
      remove_dangling [list $old]
    }
    set cell [odb::dbInst_create $block $gate "scan_out_gate_$index"]
    connect_pin $cell A $previous
    connect_pin $cell B $enable_net
    connect_pin $cell Y $port_net
    lassign [[lindex $members end] getOrigin] x y
    $cell setOrigin $x $y
    $cell setPlacementStatus PLACED

    puts $out [format "%-4d %-14s %-14s %-6s %4d  %s .. %s" $index [$scan_in getName] \
      [$scan_out getName] $root [llength $members] [[lindex $members 0] getName] \
      [[lindex $members end] getName]]
  }
  close $out
  puts "scan: $total flops in $chains chains, longest [expr {($total + $chains - 1) / $chains}] or so"
}
