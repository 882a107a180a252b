# ============================================================================
# eco.tcl : late changes of the replication strip
# ============================================================================

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------
# Sign-off allows 60 ps at the registers at the typical corner. Routed, a few
# leaf nets of a tree built for 50 ps came out at 63 ps there (run 18), so
# the routed tree is evened out once more against a tighter aim.
repair_clock_tree -max_slew 45 -extract_args [list -ext_model_file $rc_rules]

# ----------------------------------------------------------------------------
# Port register clocks
# ----------------------------------------------------------------------------
# Sign-off holds the registers at ports within 40 ps of the mean clock
# arrival at every corner. Routed, the gated branch of one lane register came
# out 52.6 ps late at SS (run 34): three buffers in a row behind two clock
# gates, for a register placed 80 um from the gate. A buffer that drives one
# clock buffer alone is taken off the path of each port register later than
# three quarters of the limit.
source $flow_dir/port_clocks.tcl
set port_clock_aim 30
set late [late_port_registers $port_clock_aim]
set round 0
while {[dict size $late] && [incr round] <= 2} {
  set removed {}
  dict for {pin offsets} $late {
    set buffer [single_load_buffer $pin]
    if {$buffer ne "" && [$buffer getName] ni $removed} {
      lappend removed [$buffer getName]
    }
  }
  puts "port clocks: round $round, [dict size $late] late registers, buffers removed: $removed"
  if {![llength $removed]} break
  if {$round == 1} { follow_edits }
  remove_buffers {*}$removed
  follow_edits -detailed -extract_args [list -ext_model_file $rc_rules]
  set late [late_port_registers $port_clock_aim]
}
if {$round >= 1} { global_route -end_incremental }

# ----------------------------------------------------------------------------
# Hold margin
# ----------------------------------------------------------------------------
# Sign-off read the strip's hold 3.2 ps under the flow's on run 37 (+4.9
# against +8.1 ps), and hold inside a partition reads 4 to 6 ps worse again
# in flat timing. The routed design is repaired to a margin that leaves at
# least 5 ps at sign-off.
source $flow_dir/$level/clock.tcl
set routed_hold_margin 11
repair_routed_timing -setup_margin $setup_margin -hold_margin $routed_hold_margin -rounds 2 \
  -extract_args [list -ext_model_file $rc_rules] -design_args -case_ports
