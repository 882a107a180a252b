# ============================================================================
# check_floorplan.tcl : placed level against floorplan and scan targets
# ============================================================================

set level    $::env(CHECK_LEVEL)
set flow_dir $::env(CHECK_FLOW)
set failures 0
set checked  0

proc result {name ok detail} {
  incr ::checked
  if {!$ok} { incr ::failures }
  puts [format "%-5s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set target_utilization {cre_bank 0.59 cre_replication 0.51}
set utilization_room   10.0
set top_layer          {cre_bank M6 cre_replication M6 cre_top M7}
set chain_defines      {cre_bank CRE_BANK_CHAINS cre_replication CRE_REPL_CHAINS cre_top CRE_TOP_CHAINS}
set chain_limit        300
set channel_limit      12.0
set pin_clearance      5.0
set orientations       {N S FN FS}
set reserved_every     3

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
proc define_value {name} {
  set text [read [open $::env(CHECK_DEFINES)]]
  if {![regexp "`define\\s+$name\\s+(\\d+)" $text -> value]} { error "no `define $name" }
  return $value
}
set ::env(FLOW_BANK_PINS) $::env(CHECK_BANK_PINS)
set ::env(FLOW_REPL_PINS) $::env(CHECK_REPL_PINS)
source $flow_dir/$level/setup.tcl

set chains [define_value [dict get $chain_defines $level]]
result scan_settings [expr {$scan_chains == $chains && $scan_limit <= $chain_limit}] \
  "$scan_chains chains of at most $scan_limit flops"
set limit_layer [dict get $top_layer $level]
result layer_settings [expr {[lindex [split $routing_layers -] end] eq $limit_layer
  && $grid_top_layer eq $limit_layer}] "routing $routing_layers, supply pins on $grid_top_layer"
if {[dict exists $target_utilization $level]} {
  result utilization_target [expr {$target_utilization == [dict get $::target_utilization $level]}] \
    "outline sized at $target_utilization"
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach lef $::env(CHECK_LEFS) { read_lef $lef }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
proc um {value} { format %.3f [expr {double($value) / $::dbu}] }

set macros {}
set cell_area 0.0
set fixed_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set fixed_area [expr {$fixed_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$inst isPlaced]} { incr unplaced }
}
set core [$block getCoreArea]
set utilization [expr {100.0 * ($cell_area + $fixed_area) / ([$core dx] * double([$core dy]))}]
result placed [expr {$unplaced == 0}] "$unplaced instances unplaced"
if {[dict exists $target_utilization $level]} {
  set ceiling [expr {100 * [dict get $target_utilization $level] + $utilization_room}]
  result utilization [expr {$utilization <= $ceiling}] \
    [format "%.1f %% placed, at most %.1f %%" $utilization $ceiling]
} else {
  result utilization 1 [format "%.1f %% placed" $utilization]
}

# ----------------------------------------------------------------------------
# Macros: orientation, overlap, keep-outs
# ----------------------------------------------------------------------------
set bad {}
foreach inst $macros {
  set orient [$inst getOrient]
  set def_orient [dict get {R0 N R180 S MY FN MX FS R90 W R270 E MYR90 FW MXR90 FE} $orient]
  if {$def_orient ni $orientations} { lappend bad "[$inst getName] $orient" }
}
result orientation [expr {![llength $bad]}] "[llength $macros] macros [join $bad {, }]"

set bad {}
foreach a $macros {
  set box [$a getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend bad "[$a getName] outside the die"
  }
  foreach b $macros {
    if {$a eq $b || [string compare [$a getName] [$b getName]] > 0} continue
    set other [$b getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
        && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      lappend bad "[$a getName] on [$b getName]"
    }
  }
}
result macro_overlap [expr {![llength $bad]}] [join $bad {, }]

# Memory pins are on the west edge of the master: beside that side, as
# turned, no other macro may come within the clearance.
set bad {}
foreach inst $macros {
  if {![string match fake* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set clearance [expr {round($pin_clearance * $dbu)}]
  if {[$inst getOrient] in {R0 MX}} {
    set band [list [expr {[$box xMin] - $clearance}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set band [list [$box xMax] [$box yMin] [expr {[$box xMax] + $clearance}] [$box yMax]]
  }
  lassign $band x1 y1 x2 y2
  if {$x1 < [$die xMin] || $x2 > [$die xMax]} { lappend bad "[$inst getName] pins at the die edge" }
  foreach other $macros {
    if {$other eq $inst} continue
    set o [$other getBBox]
    if {[$o xMin] < $x2 && $x1 < [$o xMax] && [$o yMin] < $y2 && $y1 < [$o yMax]} {
      lappend bad "[$inst getName] pins face [$other getName]"
    }
  }
}
result pin_clearance [expr {![llength $bad]}] [join $bad {, }]

set halo [expr {round($macro_row_halo * $dbu) - 1}]
set inside 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set c [$inst getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    if {[$c xMin] < [$m xMax] + $halo && [$m xMin] - $halo < [$c xMax]
        && [$c yMin] < [$m yMax] + $halo && [$m yMin] - $halo < [$c yMax]} {
      incr inside
      break
    }
  }
}
result keepout [expr {$inside == 0}] "$inside cells within $macro_row_halo um of a macro"

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
proc pin_edge {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set die $::die
  set distances [list left [expr {$x - [$die xMin]}] right [expr {[$die xMax] - $x}] \
    bottom [expr {$y - [$die yMin]}] top [expr {[$die yMax] - $y}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  list $edge $x $y [[$box getTechLayer] getName]
}

proc expected_edge {name} {
  switch $::level {
    cre_bank { return bottom }
    cre_replication {
      if {[regexp {^bank([01])_} $name]} { return top }
      if {[regexp {^bank([23])_} $name]} { return bottom }
      if {[string match egress* $name]} { return right }
      if {$name eq "clk"} { return bottom }
      return left
    }
    cre_top {
      if {[string match ingress* $name]} { return left }
      if {[string match egress* $name]} { return right }
      return bottom
    }
  }
}

set bad {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  if {![llength [$bterm getBPins]]} { lappend bad "[$bterm getName] unplaced"; continue }
  lassign [pin_edge $bterm] edge x y layer
  if {$edge ne [expected_edge [$bterm getName]]} { lappend bad "[$bterm getName] on $edge" }
}
result pin_sides [expr {![llength $bad]}] "$signal_pins pins [join [lrange $bad 0 5] {, }]"

# Lane pins of the strip continue the bank's own offsets
if {$level eq "cre_replication"} {
  set bank_pins {}
  set text [split [read [open $::env(CHECK_BANK_PINS)]] \n]
  foreach line $text {
    if {[lindex $line 0] eq "outline"} { set bank_width [lindex $line 1] }
    if {[llength $line] == 4} { dict set bank_pins [lindex $line 0] [lindex $line 2] }
  }
  set channel [expr {[um [$die dx]] - 2 * $bank_width}]
  set bad {}
  dict for {name x} $bank_pins {
    if {![string match lane_* $name]} continue
    foreach bank {0 1 2 3} offset [list 0 [expr {$bank_width + $channel}] 0 [expr {$bank_width + $channel}]] {
      set bterm [$block findBTerm bank${bank}_$name]
      if {$bterm eq "NULL"} { lappend bad "no bank${bank}_$name"; continue }
      set pin_x [um [lindex [pin_edge $bterm] 1]]
      if {abs($pin_x - $x - $offset) > 0.01} { lappend bad "bank${bank}_$name at $pin_x" }
    }
  }
  result lane_offsets [expr {![llength $bad]}] [join [lrange $bad 0 5] {, }]
}

# ----------------------------------------------------------------------------
# Partitions and channels
# ----------------------------------------------------------------------------
if {$level eq "cre_top"} {
  set banks {}
  foreach inst $macros {
    switch [[$inst getMaster] getName] {
      cre_bank { lappend banks $inst }
      cre_replication { set strip $inst }
    }
  }
  set s [$strip getBBox]
  set bad {}
  set gaps {}
  foreach bank $banks {
    set b [$bank getBBox]
    if {[$b yMin] >= [$s yMax]} {
      set gap [um [expr {[$b yMin] - [$s yMax]}]]
      if {[$bank getOrient] ne "R0"} { lappend bad "[$bank getName] north of the strip as [$bank getOrient]" }
    } else {
      set gap [um [expr {[$s yMin] - [$b yMax]}]]
      if {[$bank getOrient] ne "MX"} { lappend bad "[$bank getName] south of the strip as [$bank getOrient]" }
    }
    lappend gaps $gap
    if {$gap < 0 || $gap > $channel_limit} { lappend bad "[$bank getName] $gap um from the strip" }
    foreach other $banks {
      set o [$other getBBox]
      if {$other eq $bank || [$o yMin] != [$b yMin] || [$o xMin] <= [$b xMin]} continue
      set gap [um [expr {[$o xMin] - [$b xMax]}]]
      lappend gaps $gap
      if {$gap < 0 || $gap > $channel_limit} { lappend bad "[$bank getName] $gap um from [$other getName]" }
    }
  }
  result channels [expr {![llength $bad]}] "gaps [lsort -unique $gaps] um [join $bad {, }]"

  # Each bank's lane pin faces the strip's pin of the same lane
  set bad {}
  set compared 0
  foreach bank $banks {
    regexp {(\d+)$} [$bank getName] -> index
    foreach iterm [$bank getITerms] {
      set name [[$iterm getMTerm] getName]
      if {![string match lane_* $name]} continue
      set peer [$strip findITerm bank${index}_$name]
      if {$peer eq "NULL"} { lappend bad "no bank${index}_$name"; continue }
      set a [$iterm getBBox]
      set b [$peer getBBox]
      incr compared
      if {abs(([$a xMin] + [$a xMax]) - ([$b xMin] + [$b xMax])) > 2} {
        lappend bad "[$bank getName]/$name"
      }
    }
  }
  result lanes_face [expr {![llength $bad] && $compared}] "$compared lane pins [join [lrange $bad 0 5] {, }]"

  set bad {}
  foreach bterm [$block getBTerms] {
    if {![string match egress* [$bterm getName]]} continue
    lassign [pin_edge $bterm] edge x y
    if {$y < [$s yMin] || $y > [$s yMax]} { lappend bad [$bterm getName] }
  }
  result egress_height [expr {![llength $bad]}] [join [lrange $bad 0 5] {, }]
}

# ----------------------------------------------------------------------------
# Layers and the M7 reservation
# ----------------------------------------------------------------------------
set limit [[$tech findLayer $limit_layer] getRoutingLevel]
set above 0
set m7_shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} { set via [$box getTechVia] }
        set layer [$via getTopLayer]
      }
      if {[$layer getRoutingLevel] > $limit} { incr above }
      if {[$layer getName] eq "M7" && ![$box isVia]} { lappend m7_shapes [list [$box xMin] [$box xMax]] }
    }
  }
}
set supply_bad 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $limit} { incr above }
      if {[$layer getName] eq "M7"} { lappend m7_shapes [list [$box xMin] [$box xMax]] }
      if {[$bterm getSigType] in {POWER GROUND} && [$layer getName] ne $grid_top_layer} { incr supply_bad }
    }
  }
}
result layers [expr {$above == 0 && $supply_bad == 0}] \
  "$above shapes above $limit_layer, $supply_bad supply pins off $grid_top_layer"

if {$level eq "cre_top"} {
  set m7 [$tech findLayer M7]
  set half [expr {[$m7 getWidth] / 2}]
  lassign [[$block findTrackGrid $m7] getGridPatternX 0] origin count step
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M7"} continue
    if {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      dict set blocked [expr {([$box xMin] + [$box xMax]) / 2}] 1
    }
  }
  set missing 0
  set crossed 0
  for {set track 0} {$track < $count} {incr track $reserved_every} {
    set x [expr {$origin + $track * $step}]
    if {![dict exists $blocked $x]} { incr missing }
    foreach shape $m7_shapes {
      lassign $shape x1 x2
      if {$x1 < $x + $half && $x - $half < $x2} { incr crossed }
    }
  }
  result m7_reservation [expr {$missing == 0 && $crossed == 0 && [llength $m7_shapes]}] \
    "[expr {($count + $reserved_every - 1) / $reserved_every}] reserved tracks, $missing unblocked,\
     $crossed crossed by [llength $m7_shapes] M7 shapes"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc is_through {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

# An AND gate on a scan output, its other input from scan_en
proc enable_gate {inst} {
  if {![string match AND2* [[$inst getMaster] getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
        && [from_port [$iterm getNet] scan_en]} { return 1 }
  }
  return 0
}

# Pins that a net reaches, through buffers, inverters and enable gates
proc reached {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] { lappend found [list port [$bterm getName]] }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_through $inst] || [enable_gate $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[[$inst getMaster] isBlock]} {
        lappend found [list block [$inst getName]]
      }
    }
  }
  return $found
}

proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [driver_of $net]
    if {$driver eq ""} { return undriven }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[is_through $cell]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return [$cell getName]
    }
  }
  return unclocked
}

proc from_port {net port} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return [expr {[[lindex [$net getBTerms] 0] getName] eq $port}] }
    set driver [driver_of $net]
    if {$driver eq "" || ![is_through [$driver getInst]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { dict set scan_flops $inst 0 }
}

set bad {}
set lengths {}
set stitched 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set found [reached [$bterm getNet]]
  if {[lsearch -index 0 $found block] >= 0} continue
  set flops {}
  set end ""
  while {1} {
    set next [lsearch -all -inline -index 0 $found flop]
    set ports [lsearch -all -inline -index 0 $found port]
    if {[llength $next] == 1} {
      set flop [lindex $next 0 1]
      if {[dict get $scan_flops $flop]} { lappend bad "scan_in\[$index\] loops"; break }
      dict set scan_flops $flop 1
      lappend flops $flop
      set found [reached [[$flop findITerm QN] getNet]]
    } else {
      if {[llength $next] > 1} { lappend bad "scan_in\[$index\] forks" }
      set end [lindex [lsearch -all -inline -glob [lmap port $ports {lindex $port 1}] scan_out*] 0]
      break
    }
  }
  incr stitched
  lappend lengths [llength $flops]
  set clocks [lsort -unique [lmap flop $flops {clock_of $flop}]]
  if {![llength $flops]} { lappend bad "scan_in\[$index\] reaches no flop"; continue }
  if {[llength $flops] > $chain_limit} { lappend bad "scan_in\[$index\] holds [llength $flops]" }
  if {[llength $clocks] != 1} { lappend bad "scan_in\[$index\] mixes $clocks" }
  if {$end ne "scan_out\[$index\]"} { lappend bad "scan_in\[$index\] ends at '$end'" }

  # No chain ends on a synchronizer's first stage
  set last [lindex $flops end]
  set d_net [[$last findITerm D] getNet]
  set driver [expr {$d_net eq "NULL" ? "" : [driver_of $d_net]}]
  if {$driver ne "" && [string match *DF* [[[$driver getInst] getMaster] getName]]
      && [clock_of [$driver getInst]] ne [lindex $clocks 0]} {
    lappend bad "scan_in\[$index\] ends on a synchronizer's first stage"
  }
}
set orphans [llength [lsearch -all [dict values $scan_flops] 0]]
set enable_bad 0
dict for {flop used} $scan_flops {
  if {![from_port [[$flop findITerm SE] getNet] scan_en]} { incr enable_bad }
}
set sorted [lsort -integer $lengths]
result scan_chains [expr {![llength $bad] && $stitched == $chains && $orphans == 0 && $enable_bad == 0}] \
  "$stitched of $chains chains, [lindex $sorted 0] to [lindex $sorted end] flops,\
   $orphans flops off the chains, $enable_bad enables not from scan_en [join [lrange $bad 0 4] {, }]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts "$level: $checked checks, $failures failed"
exit [expr {$failures ? 1 : 0}]
