# ============================================================================
# groute.tcl : global routing stage of every level
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $flow_dir/$level/setup.tcl
source $flow_dir/$level/clock.tcl

load_stage cts
set_propagated_clock [all_clocks]
set_routing_layers -signal $routing_layers -clock $clock_layers

global_route -allow_congestion -congestion_report_file $out_dir/reports/congestion.rpt
estimate_parasitics -global_routing

# The tree was balanced on estimated wires; on the global routes its gated
# branches came out up to 50 ps behind the mean, past the limit for
# registers at ports.
repair_clock_tree -max_skew $clock_max_skew
estimate_parasitics -global_routing

# scan_en is held in both modes, so its tree has no slew to repair while the
# case value stands; once routed it reached 480 ps at the clock gates.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
repair_design -case_ports -slew_margin 20
set_case_analysis 0 $test_ports
repair_timing -setup -setup_margin $early_setup_margin
repair_hold $hold_margin $early_setup_margin
detailed_placement
check_placement

global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
global_connect
save_stage
report_stage
