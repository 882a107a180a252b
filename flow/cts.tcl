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
foreach {iterm root} $memory_clocks {
  if {![dict exists $candidates [$root getName]]} {
    dict set candidates [$root getName] [ungated_buffers $root]
  }
  lassign [$iterm getAvgXY] found x y
  set nearest $root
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
  $iterm connect $nearest
  if {$nearest ne $root} {
    dict set memory_buffers [$nearest_buffer getName] $nearest_buffer
  }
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

estimate_parasitics -placement
repair_timing -setup
repair_hold $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
global_connect
save_stage
report_stage
