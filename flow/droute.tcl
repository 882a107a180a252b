# ============================================================================
# droute.tcl : detailed routing stage of every level
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $flow_dir/$level/setup.tcl

load_stage groute
set_propagated_clock [all_clocks]
set_routing_layers -signal $routing_layers -clock $clock_layers

detailed_route -output_drc $out_dir/reports/droute_drc.rpt \
  -bottom_routing_layer [lindex [split $routing_layers -] 0] \
  -top_routing_layer [lindex [split $routing_layers -] 1]

save_stage
report_stage
