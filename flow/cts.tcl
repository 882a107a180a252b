# ============================================================================
# cts.tcl : clock tree stage of every level
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $flow_dir/$level/setup.tcl
source $flow_dir/$level/clock.tcl

load_stage place
set_routing_layers -signal $routing_layers -clock $clock_layers

# Memory clock pins join the register tree after it is built. Left on the
# clock net, they get a macro tree of their own and are clocked well ahead
# of the registers.
set block [ord::get_db_block]
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $memory_clock_pins && [$iterm getNet] ne "NULL"} {
      lappend memory_clocks $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -max_skew $clock_max_skew -max_sink_slew $clock_sink_slew

# Buffers of the tree that the memory's own net feeds through buffers alone.
# A buffer behind a clock gate carries a gated clock and is never taken.
proc ungated_buffers {root} {
  set found {}
  set nets [list $root]
  set seen [dict create [$root getName] 1]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![string match clkbuf* [$inst getName]] || ![$load isInputSignal]} continue
      lappend found $inst
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL" && ![dict exists $seen [$next getName]]} {
        dict set seen [$next getName] 1
        lappend nets $next
      }
    }
  }
  return $found
}

set candidates {}
set memory_buffers {}
set memory_nets {}
set memory_cell [[ord::get_db] findMaster $memory_clock_buffer]
foreach {iterm root} $memory_clocks {
  if {![dict exists $candidates [$root getName]]} {
    dict set candidates [$root getName] [ungated_buffers $root]
  }
  lassign [$iterm getAvgXY] found x y
  set nearest $root
  set nearest_buffer ""
  set best Inf
  foreach inst [dict get $candidates [$root getName]] {
    lassign [$inst getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest [[$inst findITerm Y] getNet]
      set nearest_buffer $inst
    }
  }
  if {!$memory_buffers_own || $nearest_buffer eq ""} {
    $iterm connect $nearest
    if {$nearest_buffer ne ""} {
      dict set memory_buffers [$nearest_buffer getName] $nearest_buffer
    }
    continue
  }

  # A buffer of its own beside the nearest one, fed from the same net, so
  # the memory is clocked with that leaf's registers and loads none of them.
  # The clock pins of one memory share it.
  set memory [[$iterm getInst] getName]
  if {![dict exists $memory_nets $memory]} {
    set index [dict size $memory_nets]
    set parent [[$nearest_buffer findITerm A] getNet]
    set buffer [odb::dbInst_create $block $memory_cell clkbuf_memory_$index]
    set net [odb::dbNet_create $block clknet_memory_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    dict set memory_nets $memory $net
  }
  $iterm connect [dict get $memory_nets $memory]
}
if {$memory_buffers_own} {
  puts "cts: [dict size $memory_nets] memory clock buffers of their own ($memory_clock_buffer)"
}

# A memory clock pin loads its buffer with 25 fF, as much as forty
# registers. Joined to a BUFx4 leaf, two of them drove the slew at that
# leaf's registers to 106 ps at the typical corner (run 28), so a level can
# make every buffer that took a memory the strongest clock buffer.
if {$memory_buffers_strong} {
  set strong [[ord::get_db] findMaster $clock_root_buffer]
  foreach inst [dict values $memory_buffers] {
    $inst swapMaster $strong
  }
  puts "cts: [dict size $memory_buffers] memory clock buffers made $clock_root_buffer"
}

# Port budgets follow the built tree
set ::clock_tree_built 1
timing_setup
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement

if {$clock_plan} {
  source $flow_dir/clock_plan.tcl
  align_partition_clocks
}

estimate_parasitics -placement
repair_timing -setup -setup_margin $early_setup_margin
repair_hold $hold_margin $early_setup_margin
detailed_placement
check_placement

estimate_parasitics -placement
global_connect
save_stage
report_stage
