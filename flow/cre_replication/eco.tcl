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
# Input port buffers
# ----------------------------------------------------------------------------
# Sign-off wants a buffer, delay cell or inverter between every input port
# and its logic. Routed repair of the final drop took the one of
# bank1_lane_valid[1] away (run 48), so an input that reaches logic directly
# gets a buffer at its pin again.
set port_loads {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
      dict lappend port_loads [$bterm getName] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
}
dict for {port loads} $port_loads {
  set pin_box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr {[$pin_box xCenter] / double($dbu)}] [expr {[$pin_box yCenter] / double($dbu)}]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -location $location -buffer_name port_input \
    -load_pins [get_pins $loads]
  puts "port buffers: $port drives [llength $loads] logic pins, buffered"
}
if {[dict size $port_loads]} {
  follow_edits -detailed -extract_args [list -ext_model_file $rc_rules]
}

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
