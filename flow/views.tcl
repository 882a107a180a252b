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
