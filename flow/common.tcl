# ============================================================================
# common.tcl : libraries, corners and reports of every stage
# ============================================================================

set level     $::env(FLOW_LEVEL)
set stage     $::env(FLOW_STAGE)
set flow_dir  $::env(FLOW_DIR)
set out_dir   $::env(FLOW_OUT)
set platform  $::env(FLOW_PLATFORM)
set netlist   $::env(FLOW_NETLIST)
set sdc_file  $::env(FLOW_SDC)
set corners   [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "slow fast"}]
set stage_start [clock seconds]
file mkdir $out_dir/reports

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set tech_lef   $platform/lef/asap7_tech_1x_201209.lef
set macro_lefs [list $platform/lef/fakeram_256x64.lef $platform/lef/fakeregfile_128x64.lef]
set macro_libs [list $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeregfile_128x64.lib]
set vt_names   {R RVT L LVT SL SLVT}
set corner_tag {slow SS fast FF typical TT}

# Threshold flavours that synthesis used; repair keeps to them
proc netlist_vts {} {
  set vts {}
  foreach {tag name} $::vt_names {
    if {![catch {exec grep -q -m1 -E "_ASAP7_75t_${tag}\[ (\]" $::netlist}]} {
      lappend vts $tag
    }
  }
  return $vts
}

proc cell_libs {corner vt} {
  set dir $::platform/lib/NLDM
  set name [dict get $::vt_names $vt]
  set pvt  [dict get $::corner_tag $corner]
  list $dir/asap7sc7p5t_AO_${name}_${pvt}_nldm_211120.lib.gz \
       $dir/asap7sc7p5t_INVBUF_${name}_${pvt}_nldm_220122.lib.gz \
       $dir/asap7sc7p5t_OA_${name}_${pvt}_nldm_211120.lib.gz \
       $dir/asap7sc7p5t_SIMPLE_${name}_${pvt}_nldm_211120.lib.gz \
       $dir/asap7sc7p5t_SEQ_${name}_${pvt}_nldm_220123.lib
}

# Partitions seen from the top: abstracts and one timing view a corner
proc partition_views {} {
  set views {}
  if {[info exists ::env(FLOW_PARTITIONS)]} {
    foreach item $::env(FLOW_PARTITIONS) {
      lappend views {*}[split $item =]
    }
  }
  return $views
}

proc read_libraries {} {
  read_lef $::tech_lef
  foreach {tag name} $::vt_names {
    read_lef $::platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach lef $::macro_lefs { read_lef $lef }
  foreach {name dir} [partition_views] { read_lef $dir/$name.lef }

  define_corners {*}$::corners
  foreach corner $::corners {
    foreach vt [netlist_vts] {
      foreach lib [cell_libs $corner $vt] { read_liberty -corner $corner $lib }
    }
    # Macro views are typical only and serve every corner
    foreach lib $::macro_libs { read_liberty -corner $corner $lib }
    foreach {name dir} [partition_views] {
      if {[file exists $dir/${name}_$corner.lib]} {
        read_liberty -corner $corner $dir/${name}_$corner.lib
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
proc timing_setup {} {
  read_sdc $::sdc_file

  # Hold at the level's input ports against an earlier arrival than the
  # constraints give, where the level's setup asks for it
  if {[info exists ::port_hold_margin] && [info exists ::clock_tree_built] && $::clock_tree_built} {
    set_input_delay {*}[at_mean_arrival clk] -min [expr {-$::port_hold_margin}] \
      [get_ports $::port_hold_ports]
  }

  # Setup at the level's output ports against a longer output delay
  if {[info exists ::port_setup_margin] && [info exists ::clock_tree_built] && $::clock_tree_built} {
    set_output_delay {*}[at_mean_arrival clk] -max [expr {$::port_output_delay + $::port_setup_margin}] \
      [get_ports $::port_setup_ports]
  }

  foreach clock [all_clocks] {
    set period [get_property $clock period]
    set_clock_uncertainty -setup [expr {0.03 * $period}] $clock
    set_clock_uncertainty -hold  8 $clock
  }

  set_timing_derate -early 0.95
  set_timing_derate -late  1.05
  foreach macro {fakeram_256x64 fakeregfile_128x64} {
    set cells [get_lib_cells -quiet */$macro]
    if {[llength $cells]} {
      set_timing_derate -cell_delay -early 0.90 $cells
      set_timing_derate -cell_delay -late  1.10 $cells
    }
  }

  source $::platform/setRC.tcl
  set_wire_rc -signal -layers $::signal_rc_layers
  set_wire_rc -clock  -layer  $::clock_rc_layer

  set_dont_use $::dont_use
}

# The delay cells are freed for hold repair alone. Left free for every
# repair, they served as port and slew buffers, and one of them drove a
# 15 fF wire in 178 ps at the top.
proc repair_hold {margin {setup_margin 0}} {
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $margin -setup_margin $setup_margin
  set_dont_use $::hold_cells
}

# Latency of a register clock pin at one corner, midway between early and
# late arrival of the rising edge, in the session's time unit
proc clock_latency_at {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] ($corner): $text"
  }
  expr {($early + $late) / 2.0}
}

# Register clock pins of the tree: macros, partitions and clock gates are
# left out
proc tree_sinks {{clock ""}} {
  set sinks {}
  set clocks [expr {$clock eq "" ? [all_clocks] : [get_clocks $clock]}]
  foreach pin [all_registers -edge_triggered -clock_pins -clock $clocks] {
    set inst [$pin instance]
    if {[get_property $inst is_macro]} continue
    set gate 0
    foreach out [get_pins -of_objects $inst -filter "direction == output"] {
      if {[get_property $out is_clock]} { set gate 1 }
    }
    if {!$gate} { lappend sinks $pin }
  }
  return $sinks
}

# Mean latency of the tree's register clock pins at one corner
proc mean_register_latency {corner {clock clk}} {
  set sinks [tree_sinks $clock]
  if {![llength $sinks]} { error "no register clock pins" }
  set total 0.0
  foreach pin $sinks {
    set total [expr {$total + [clock_latency_at $pin $corner]}]
  }
  expr {$total / [llength $sinks]}
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------
# Behind the clock tree the port delays count from the registers' mean
# clock arrival, which the constraints find only with this flag set.
proc load_stage {previous} {
  read_libraries
  read_db $::out_dir/$previous.odb
  set ::clock_tree_built [expr {$previous ni {floorplan place}}]
  timing_setup
}

proc save_stage {} {
  write_db $::out_dir/$::stage.odb
}

set rc_rules $platform/rcx_patterns.rules

proc routed_parasitics {} {
  extract_parasitics -for_timing -ext_model_file $::rc_rules
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
proc design_figures {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set dbu   [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  set macro_area 0.0
  set tap_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]
  dict create cells $cells cell_area $cell_area macro_area $macro_area \
    tap_area $tap_area core_area $core_area utilization $utilization
}

# Worst endpoints at the slow corner, met or not, and the same grouped by
# register name with indices taken out, for the owners of the logic
proc report_worst_paths {file} {
  set out [open $file w]
  puts $out [format "%9s %6s  %-60s %s" slack levels startpoint endpoint]
  set groups {}
  set listed 0
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 2000 \
                  -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    set levels [expr {[llength [get_property $path points]] / 2}]
    if {[incr listed] <= 60} {
      puts $out [format "%9.1f %6d  %-60s %s" $slack $levels $start $end]
    }
    set key "[regsub -all {\[\d+\]} $start {[*]}] -> [regsub -all {\[\d+\]} $end {[*]}]"
    if {![dict exists $groups $key]} { dict set groups $key [list $slack 0] }
    dict set groups $key [list [lindex [dict get $groups $key] 0] [expr {[lindex [dict get $groups $key] 1] + 1}]]
  }
  puts $out "\nby register group: worst slack, endpoints among the worst 2000"
  dict for {key value} $groups {
    puts $out [format "%9.1f %6d  %s" {*}$value $key]
  }
  close $out
}

proc report_stage {} {
  set prefix $::out_dir/reports/$::stage
  set figures [design_figures]

  set wns 0.0
  set tns 0.0
  set hold 0.0
  if {[llength [all_clocks]]} {
    set wns  [sta::worst_slack -max]
    set tns  [sta::total_negative_slack -max]
    set hold [sta::worst_slack -min]
  }
  dict set figures wns_ps  [format %.1f $wns]
  dict set figures tns_ps  [format %.1f $tns]
  dict set figures hold_ps [format %.1f $hold]
  dict set figures seconds [expr {[clock seconds] - $::stage_start}]

  set out [open $prefix.figures w]
  dict for {name value} $figures {
    if {[string is double -strict $value] && ![string is integer -strict $value]} {
      set value [format %.2f $value]
    }
    puts $out [format "%-12s %s" $name $value]
  }
  close $out

  if {[llength [all_clocks]]} {
    foreach corner $::corners {
      report_checks -corner $corner -path_delay max -group_path_count 20 \
        -fields {slew cap fanout} -format full_clock_expanded > $prefix.setup_$corner.rpt
      report_checks -corner $corner -path_delay min -group_path_count 5 > $prefix.hold_$corner.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.limits.rpt
    report_worst_paths $prefix.paths.rpt
  }
  puts "figures of $::level $::stage: $figures"
}

# ----------------------------------------------------------------------------
# Floorplan procedures
# ----------------------------------------------------------------------------
proc define_value {name} {
  set text [exec cat $::env(FLOW_DEFINES)]
  if {![regexp "`define\\s+$name\\s+(\\d+)" $text -> value]} {
    error "no `define $name in $::env(FLOW_DEFINES)"
  }
  return $value
}

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

# Core area that holds the netlist at a utilization of cells, macros and taps
proc core_area_for {utilization} {
  set figures [design_figures_netlist]
  set tap_share [expr {$::tap_width / $::tap_distance}]
  expr {([dict get $figures cell_area] + [dict get $figures macro_area])
        / ($utilization - $tap_share)}
}

proc design_figures_netlist {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  dict create cell_area $cell_area macro_area $macro_area
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found
}

proc write_pin_table {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set out [open $file w]
  puts $out "outline [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]"
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      set box [lindex [$bpin getBoxes] 0]
      puts $out [format "%s %s %.3f %.3f" [$bterm getName] [[$box getTechLayer] getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  close $out
}

proc read_pin_table {file} {
  set table {}
  foreach line [split [exec cat $file] \n] {
    if {[llength $line] == 4} { dict set table [lindex $line 0] [lrange $line 1 3] }
    if {[lindex $line 0] eq "outline"} { dict set table outline [lrange $line 1 2] }
  }
  return $table
}

# Ports in order, spread over a stretch of one edge on the layer's tracks
proc spread_pins {ports layer edge from to pitch_tracks} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set horizontal [expr {$edge in {left right}}]
  if {$horizontal} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set count [llength $ports]
  set fit [expr {int(($to - $from) * $dbu / ($count * $step))}]
  set tracks [expr {min($pitch_tracks, $fit)}]
  if {$tracks < 2} {
    error "pins: $count pins do not fit $from to $to on $edge of $layer"
  }
  set pitch [expr {$tracks * $step / double($dbu)}]
  set start [expr {($from + $to - ($count - 1) * $pitch) / 2.0}]
  set track0 [expr {$origin / double($dbu)}]
  set start [expr {$track0 + ceil(($start - $track0) / ($step / double($dbu))) * $step / double($dbu)}]
  set width [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  set position $start
  foreach port $ports {
    switch $edge {
      bottom { set location [list $position 0] }
      top    { set location [list $position $height] }
      left   { set location [list 0 $position] }
      right  { set location [list $width $position] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

# Bits of a bus port in index order
proc bus_bits {base} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} { return [list $name] }
    if {[regexp "^[string map {[ \\[ ] \\]} $base]\\\[(\\d+)\\\]\$" $name -> index]} {
      lappend bits [list $index $name]
    }
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] { lappend names [lindex $bit 1] }
  return $names
}
