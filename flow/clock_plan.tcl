# ============================================================================
# clock_plan.tcl : one register clock arrival across the die
# ============================================================================

# The tree builder balances the top's registers against the latest register
# of each partition (the views' max_clock_tree_path), so the top's registers
# came 31 to 44 ps (SS) after the banks' register mean and 64 to 81 ps after
# the strip's. Port budgets count from the mean clock arrival of each
# level's own registers, and they only add up across a boundary when both
# levels share that mean. Each partition's clock pin is therefore delayed
# until its registers' mean, read from the latencies that its views sessions
# wrote, meets the mean of the top's own registers.

# ----------------------------------------------------------------------------
# Measures
# ----------------------------------------------------------------------------

# {slew latency ...} and register count of a partition at one corner, from
# its views session
proc partition_latency_table {master corner} {
  foreach {name dir} [partition_views] {
    if {$name ne $master} continue
    set file $dir/${name}_$corner.latency
    if {![file exists $file]} { error "clock plan: no latency file $file" }
    set table {}
    set count 0
    foreach line [split [exec cat $file] \n] {
      if {[regexp {^mean_register_latency_ps\s+([-0-9.]+)\s+([-0-9.]+)$} $line -> slew latency]} {
        lappend table $slew $latency
      }
      regexp {^registers\s+(\d+)$} $line -> count
    }
    if {[llength $table] < 4 || !$count} { error "clock plan: no latency table in $file" }
    return [list $table $count]
  }
  error "clock plan: no views of $master"
}

# A partition's register latency at the slew seen at its clock pin, between
# the slews that its views session measured
proc partition_latency {master corner slew} {
  lassign [partition_latency_table $master $corner] table
  set last_slew ""
  foreach {point latency} $table {
    if {$last_slew ne "" && $slew <= $point} {
      return [expr {$last_latency + ($latency - $last_latency) * ($slew - $last_slew) / ($point - $last_slew)}]
    }
    set last_slew $point
    set last_latency $latency
  }
  error "clock plan: slew $slew ps at $master's clock pin beyond its views' $last_slew ps"
}

# Late rising slew at a pin at one corner
proc pin_slew_at {pin corner} {
  with_output_to_variable text [list report_slews -scene $corner $pin]
  if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock plan: no rising slew at [get_full_name $pin] ($corner): $text"
  }
  return $late
}

# Partition instances and their clock pins
proc partition_clock_pins {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match fake* [$master getName]]} continue
    lappend found [$inst getName] [$master getName] [get_pins [$inst getName]/$::clock_plan_pin]
  }
  return $found
}

# {corner {top mean, die mean offset, partition offsets}}: a partition's
# offset is the top's mean less its registers' mean, so a positive offset is
# a partition early. The die's mean weighs every level by its registers.
proc clock_offsets {} {
  set offsets {}
  set top_count [llength [tree_sinks clk]]
  foreach corner $::corners {
    set top [mean_register_latency $corner]
    dict set offsets $corner top $top
    set weighted 0.0
    set count $top_count
    foreach {name master pin} [partition_clock_pins] {
      set slew [pin_slew_at $pin $corner]
      set arrival [expr {[clock_latency_at $pin $corner] + [partition_latency $master $corner $slew]}]
      set offset [expr {$top - $arrival}]
      dict set offsets $corner $name $offset
      set registers [lindex [partition_latency_table $master $corner] 1]
      set weighted [expr {$weighted + $registers * $offset}]
      incr count $registers
    }
    dict set offsets $corner die [expr {$weighted / $count}]
  }
  return $offsets
}

proc report_clock_offsets {title offsets} {
  foreach corner $::corners {
    set line [format "clock plan: %-8s %-5s top mean %6.1f ps, die mean %+.1f, partitions" \
      $title $corner [dict get $offsets $corner top] [expr {-[dict get $offsets $corner die]}]]
    dict for {name offset} [dict get $offsets $corner] {
      if {$name in {top die}} continue
      append line [format " %s %+.1f" $name $offset]
    }
    puts $line
  }
}

# The larger offset of a partition over the corners
proc offset_cost {offsets name} {
  set cost 0.0
  foreach corner $::corners {
    set cost [expr {max($cost, abs([dict get $offsets $corner $name]))}]
  }
  return $cost
}

# ----------------------------------------------------------------------------
# Late partitions
# ----------------------------------------------------------------------------
# Delay in front of a pin only makes a partition later. One whose registers
# come after the top's mean at either corner is therefore moved one level up
# the tree, to the net that feeds its pin's buffer, and the alignment below
# then delays it back. A buffer left without a load is removed.
proc raise_late_partitions {offsets} {
  set block [ord::get_db_block]
  set raised 0
  foreach {name master pin} [partition_clock_pins] {
    set late 0
    foreach corner $::corners {
      if {[dict get $offsets $corner $name] < -$::clock_plan_tolerance} { set late 1 }
    }
    if {!$late} continue
    set iterm [$block findITerm [get_full_name $pin]]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "clock plan: no driver on the clock net of $name" }
    set buffer [$driver getInst]
    set upper [[$buffer findITerm A] getNet]
    if {$upper eq "NULL"} { error "clock plan: no net in front of [$buffer getName]" }
    $iterm disconnect
    $iterm connect $upper
    puts "clock plan: $name moved from [$net getName] to [$upper getName]"
    if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      puts "clock plan: [$buffer getName] removed with no load left"
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
    incr raised
  }
  return $raised
}

# ----------------------------------------------------------------------------
# Buffer trials
# ----------------------------------------------------------------------------

# A buffer adds more delay at SS than at FF, and a partition can be early at
# SS and on time at FF, where one fixed cell overshoots at FF (run 56: the
# banks went from +17.7 and -0.1 ps to -9.5 and -15.5 ps). Each cell of a
# list is therefore tried in front of the pin, and the one that leaves the
# smaller of the larger offsets stays, or none where none helps. The first
# buffer and each later one are picked this way, from lists of their own,
# since a strong cell in front of the chain adds only a few ps (run 59: a
# second BUFx2 took the strip from +1.2 and +16.4 ps to about -40 ps at SS).
proc trial_partition_buffer {name pin cost index cells} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set load [$block findITerm [get_full_name $pin]]
  lassign [$load getAvgXY] found x y
  set best ""
  set best_cost $cost
  foreach cell $cells {
    set trial clock_plan_${name}_trial_$index
    insert_buffer -buffer_cell $cell -load_pins [list $pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $trial -net_name $trial
    set inst [[[$load getNet] getFirstOutput] getInst]
    if {![string match ${trial}* [$inst getName]]} {
      error "clock plan: trial buffer $trial not found in front of $name"
    }
    detailed_placement
    estimate_parasitics -placement
    set trial_cost [offset_cost [clock_offsets] $name]
    puts [format "clock plan: %s with %s in front: %.1f ps" $name $cell $trial_cost]
    if {$trial_cost < $best_cost} {
      set best $cell
      set best_cost $trial_cost
    }
    remove_buffers [$inst getName]
    detailed_placement
  }
  estimate_parasitics -placement
  return $best
}

# ----------------------------------------------------------------------------
# Alignment
# ----------------------------------------------------------------------------
# Cells are slower at SS than at FF by more than the top's tree and a
# partition's tree differ, so a count of buffers can only bring the larger
# of a partition's two offsets down. The first buffer drives the pin, so
# that the pin's slew stays low; each later one, a smaller cell, goes in
# front of the chain. A later buffer is added only where the step that the
# last of them made would lower the larger offset, and one that made it
# worse is taken out again.
proc align_partition_clocks {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  set heads {}
  set steps {}
  set done {}
  set offsets [clock_offsets]
  report_clock_offsets before $offsets
  if {[raise_late_partitions $offsets]} {
    detailed_placement
    estimate_parasitics -placement
    set offsets [clock_offsets]
    report_clock_offsets raised $offsets
  }
  for {set round 0} {$round < $::clock_plan_rounds} {incr round} {
    set inserted {}
    foreach {name master pin} [partition_clock_pins] {
      if {$name in $done} continue
      set cost [offset_cost $offsets $name]
      if {$cost <= $::clock_plan_tolerance} continue
      if {[dict exists $steps $name]} {
        set predicted 0.0
        foreach corner $::corners {
          set after [expr {[dict get $offsets $corner $name] - [dict get $steps $name $corner]}]
          set predicted [expr {max($predicted, abs($after))}]
        }
        if {$predicted >= $cost} { lappend done $name; continue }
      }
      if {[dict get $offsets [lindex $::corners 0] $name] < 0} {
        puts "clock plan: $name is late, which no delay in front of it mends"
        lappend done $name
        continue
      }
      if {[dict exists $heads $name]} {
        set load_pin [get_pins [[dict get $heads $name] getName]/A]
        set cell [trial_partition_buffer $name $load_pin $cost $added $::clock_plan_fine_buffers]
        if {$cell eq ""} {
          puts "clock plan: $name keeps its chain, since no buffer in front lowers its offset"
          lappend done $name
          continue
        }
      } else {
        set load_pin $pin
        set cell [trial_partition_buffer $name $pin $cost $added $::clock_plan_first_buffers]
        if {$cell eq ""} {
          puts "clock plan: $name keeps its pin, since no buffer in front lowers its offset"
          lappend done $name
          continue
        }
      }
      set load [$block findITerm [get_full_name $load_pin]]
      lassign [$load getAvgXY] found x y
      insert_buffer -buffer_cell $cell -load_pins [list $load_pin] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_plan_${name}_$added -net_name clock_plan_${name}_$added
      set inst [[[$load getNet] getFirstOutput] getInst]
      dict set inserted $name [list $inst [dict exists $heads $name] $cost]
      if {![dict exists $heads $name]} { dict set heads $name $inst }
      incr added
    }
    if {![dict size $inserted]} break
    detailed_placement
    estimate_parasitics -placement
    set before $offsets
    set offsets [clock_offsets]

    # A buffer that made the larger offset worse comes out again
    set undo {}
    dict for {name entry} $inserted {
      lassign $entry inst chained cost
      if {$chained} {
        foreach corner $::corners {
          dict set steps $name $corner \
            [expr {[dict get $before $corner $name] - [dict get $offsets $corner $name]}]
        }
      }
      if {[offset_cost $offsets $name] > $cost && $chained} {
        lappend undo [$inst getName]
        lappend done $name
      }
    }
    if {[llength $undo]} {
      remove_buffers {*}$undo
      incr added -[llength $undo]
      detailed_placement
      estimate_parasitics -placement
      set offsets [clock_offsets]
    }
  }
  report_clock_offsets after $offsets
  puts "clock plan: $added buffers in front of the partitions' clock pins"
  foreach corner $::corners {
    dict for {name offset} [dict get $offsets $corner] {
      if {$name ni {top die} && abs($offset) > $::clock_plan_limit} {
        error "clock plan: $name is [format %+.1f $offset] ps off the top's mean at $corner"
      }
    }
  }
}
