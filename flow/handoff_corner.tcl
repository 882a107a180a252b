# ============================================================================
# handoff_corner.tcl : timing view and abstract of the top
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $flow_dir/$level/setup.tcl

set corner   [lindex $corners 0]
set work_dir $::env(HANDOFF_WORK)

# The reserved layer's check shifts its tracks by this many only on its bad
# input (make views-selftest).
set reserved_shift [expr {[info exists ::env(HANDOFF_RESERVED_SHIFT)] ? $::env(HANDOFF_RESERVED_SHIFT) : 0}]

# ----------------------------------------------------------------------------
# Reserved tracks in the abstract
# ----------------------------------------------------------------------------
# Reserved tracks as bands of the layer, each widened by the layer's spacing
# on both sides, which the block's own metal must keep out of
proc reserved_bands {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set spacing [$layer getSpacing]
  set step [expr {$::reserved_shift * [$layer getPitch]}]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $layer_name} continue
    lappend bands [list [expr {[$box xMin] - $spacing + $step}] [expr {[$box xMax] + $spacing + $step}]]
  }
  if {![llength $bands]} { error "views: no reserved tracks on $layer_name" }
  lsort -integer -index 0 $bands
}

# Supply pin shapes on the layer, widened by its spacing
proc supply_holes {layer_name} {
  set block [ord::get_db_block]
  set spacing [[[ord::get_db_tech] findLayer $layer_name] getSpacing]
  set holes {}
  foreach supply {VDD VSS} {
    foreach bpin [[$block findBTerm $supply] getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $layer_name} continue
        lappend holes [list [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
                            [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
      }
    }
  }
  if {![llength $holes]} { error "views: no supply pins on $layer_name" }
  return $holes
}

# Index of the band that overlaps x1..x2, or -1
proc band_at {bands x1 x2} {
  set low 0
  set high [expr {[llength $bands] - 1}]
  while {$low <= $high} {
    set middle [expr {($low + $high) / 2}]
    lassign [lindex $bands $middle] left right
    if {$right <= $x1} {
      set low [expr {$middle + 1}]
    } elseif {$left >= $x2} {
      set high [expr {$middle - 1}]
    } else {
      return $middle
    }
  }
  return -1
}

# x spans of a via's shapes on the layer, from the via's origin
proc via_spans {via layer_name} {
  set key [$via getName]
  if {![dict exists $::via_layer_spans $key]} {
    set spans {}
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name} {
        lappend spans [list [$box xMin] [$box xMax]]
      }
    }
    dict set ::via_layer_spans $key $spans
  }
  dict get $::via_layer_spans $key
}
set via_layer_spans {}

proc placed_spans {via x layer_name} {
  lmap span [via_spans $via $layer_name] {
    list [expr {$x + [lindex $span 0]}] [expr {$x + [lindex $span 1]}]
  }
}

# Own metal on the layer: routed wires, supply wires and the vias of both
proc check_bands {layer_name bands} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  set found {}
  set shapes 0

  foreach net [$block getNets] {
    set spans {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $walker begin $wire
      while {[$walker next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          lappend spans {*}[placed_spans $via [lindex [$shape getViaXY] 0] $layer_name]
        } elseif {[[$shape getTechLayer] getName] eq $layer_name} {
          lappend spans [list [$shape xMin] [$shape xMax]]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          lappend spans {*}[placed_spans $via [lindex [$box getViaXY] 0] $layer_name]
        } elseif {[[$box getTechLayer] getName] eq $layer_name} {
          lappend spans [list [$box xMin] [$box xMax]]
        }
      }
    }
    foreach span $spans {
      incr shapes
      if {[band_at $bands {*}$span] >= 0} { lappend found "[$net getName] at x [lindex $span 0]" }
    }
  }

  puts "views: $shapes shapes on $layer_name against [llength $bands] reserved tracks"
  if {[llength $found]} {
    foreach item [lrange $found 0 9] {
      puts "views: $layer_name shape of $item lies on a reserved track, in dbu of 1/$dbu um"
    }
    error "views: [llength $found] shapes on reserved tracks of $layer_name"
  }
}

# Rectangles of the die left over by the holes, as x1 y1 x2 y2
proc open_area {holes width height} {
  set edges [list 0 $width]
  foreach hole $holes {
    lassign $hole x1 y1 x2 y2
    lappend edges [expr {max(0, min($width, $x1))}] [expr {max(0, min($width, $x2))}]
  }
  set edges [lsort -integer -unique $edges]
  set holes [lsort -integer -index 0 $holes]

  set rects {}
  set active {}
  set next 0
  set run_start 0
  set run_spans {}
  foreach x1 [lrange $edges 0 end-1] x2 [lrange $edges 1 end] {
    while {$next < [llength $holes] && [lindex $holes $next 0] <= $x1} {
      lappend active [lindex $holes $next]
      incr next
    }
    set active [lmap hole $active {expr {[lindex $hole 2] > $x1 ? $hole : [continue]}}]

    # Free spans of this strip, from the holes that cover it
    set spans {}
    set y 0
    foreach hole [lsort -integer -index 1 $active] {
      lassign $hole - hole_y1 - hole_y2
      if {$hole_y1 > $y} { lappend spans [list $y [expr {min($hole_y1, $height)}]] }
      set y [expr {max($y, $hole_y2)}]
      if {$y >= $height} break
    }
    if {$y < $height} { lappend spans [list $y $height] }

    # Strips with the same spans join into one rectangle
    if {$spans ne $run_spans} {
      foreach span $run_spans { lappend rects [list $run_start [lindex $span 0] $x1 [lindex $span 1]] }
      set run_start $x1
      set run_spans $spans
    }
  }
  foreach span $run_spans { lappend rects [list $run_start [lindex $span 0] $width [lindex $span 1]] }
  return $rects
}

# The abstract blocks every layer in use over the whole die, the reserved
# layer too. That layer's obstruction is drawn again with the reserved
# tracks and the supply pins left open, so that the chip can route on those
# tracks and drop vias onto the straps from above.
proc open_reserved_tracks {file layer_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  if {[$die xMin] != 0 || [$die yMin] != 0} { error "views: the die does not start at the origin" }
  set bands [reserved_bands $layer_name]
  check_bands $layer_name $bands

  set holes [supply_holes $layer_name]
  foreach band $bands {
    lappend holes [list [lindex $band 0] [$die yMin] [lindex $band 1] [$die yMax]]
  }
  set lines {}
  foreach rect [open_area $holes [$die dx] [$die dy]] {
    lappend lines [format "     RECT  %s %s %s %s ;" {*}[lmap value $rect {
      format %.3f [expr {double($value) / $dbu}]
    }]]
  }

  set channel [open $file]
  set text [read $channel]
  close $channel
  set whole [format "     RECT  0 0 %s %s ;" \
    [format %.10g [expr {double([$die dx]) / $dbu}]] [format %.10g [expr {double([$die dy]) / $dbu}]]]
  set old "    LAYER $layer_name ;\n$whole\n"
  if {[set at [string first $old $text]] < 0 || [string first $old $text [expr {$at + 1}]] >= 0} {
    error "views: no single whole-die obstruction on $layer_name in $file"
  }
  set new "    LAYER $layer_name ;\n[join $lines \n]\n"
  set channel [open $file w]
  puts -nonewline $channel [string replace $text $at [expr {$at + [string length $old] - 1}] $new]
  close $channel
  puts "views: $layer_name obstruction in [llength $lines] rectangles, [llength $bands] reserved tracks open"
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_libraries
read_db $out_dir/finish.odb
read_spef $::env(HANDOFF_SPEF)

# The constraints count port delays from the registers' mean clock arrival,
# which they find only behind a built tree.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
write_timing_model -corner $corner -library_name ${level}_$corner $work_dir/${level}_$corner.lib

# Mean register latency of each clock at several slews on its pin
set file [open $::env(HANDOFF_LATENCY) w]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  puts $file "registers $clock [llength [tree_sinks $clock]]"
  foreach slew {0 40 80 120} {
    set_input_transition $slew [get_ports $clock]
    set latency [mean_register_latency $corner $clock]
    puts $file [format "mean_register_latency_ps %s %.0f %.1f" $clock $slew $latency]
    puts [format "views: %s %s mean register latency %.1f ps at %s, clock slew %.0f ps" \
      $level $clock $latency $corner $slew]
  }
  set_input_transition 0 [get_ports $clock]
}
close $file

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $work_dir/$level.lef
  if {[info exists reserved_layer]} {
    open_reserved_tracks $work_dir/$level.lef $reserved_layer
  }
}
