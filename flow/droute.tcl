# ============================================================================
# droute.tcl : detailed routing stage of every level
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $flow_dir/$level/setup.tcl
source $flow_dir/$level/clock.tcl

load_stage groute
set_propagated_clock [all_clocks]
set_routing_layers -signal $routing_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
detailed_route -output_drc $out_dir/reports/droute_drc.rpt \
  -bottom_routing_layer [lindex [split $routing_layers -] 0] \
  -top_routing_layer [lindex [split $routing_layers -] 1]

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $rc_rules] -design_args -case_ports
set markers [finish_route]
set faults [check_wiring]
puts "droute: $markers router markers and $faults wiring faults left"

# The database is written before the last extraction, which drops the
# router's patches.
save_stage
routed_parasitics
report_stage
