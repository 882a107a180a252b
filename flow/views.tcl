# ============================================================================
# views.tcl : abstract and timing view of a finished partition
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $flow_dir/$level/setup.tcl

load_stage finish
set_propagated_clock [all_clocks]
routed_parasitics

set corner [lindex $corners 0]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
}
write_timing_model -corner $corner -library_name ${level}_$corner $out_dir/${level}_$corner.lib

# Mean clock latency of the registers, which the top's clock plan aims at.
# The top drives the clock pin through a buffer, so the latency is taken at
# several slews there.
set file [open $out_dir/${level}_$corner.latency w]
puts $file "registers [llength [tree_sinks clk]]"
set latency_slews {0 40 80 120}
foreach slew $latency_slews {
  set_input_transition $slew [get_ports clk]
  set latency [mean_register_latency $corner]
  puts $file [format "mean_register_latency_ps %.1f %.1f" $slew $latency]
  puts [format "views: %s mean register latency %.1f ps at %s, clock slew %.0f ps" \
    $level $latency $corner $slew]
}
close $file
