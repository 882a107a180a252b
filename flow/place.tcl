# ============================================================================
# place.tcl : placement stage of every level
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $flow_dir/$level/setup.tcl
source $flow_dir/scan.tcl

load_stage floorplan
set_routing_layers -signal $routing_layers

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
global_placement -density $placement_density -skip_routability
scan_stitch $scan_chains $scan_limit $scan_excluded scan_en $scan_out_gate \
  $out_dir/reports/scan_chains.rpt

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------
global_placement -timing_driven -incremental -density $placement_density
estimate_parasitics -placement

# Every port that switches gets a buffer of its own, which later repairs
# keep, so that no port meets logic straight.
buffer_ports

# scan_en is held by case analysis in the functional constraints, and only
# -case_ports gives its net a buffer tree.
repair_design -case_ports
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
global_connect
save_stage
write_def $out_dir/placed.def
report_stage

# ----------------------------------------------------------------------------
# Static drop
# ----------------------------------------------------------------------------
# Cells at a default activity and macros at their budgeted power, fed from
# the level's supply pins; the grid's pitch is set so that the drop stays in
# the level's share.
set_power_activity -input -activity $switching_activity
set_power_activity -global -activity $switching_activity
dict for {master milliwatts} $macro_power_mw {
  foreach inst [macros_of $master] {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$milliwatts / 1000.0}] -corner slow
  }
}
foreach supply {VDD VSS} {
  analyze_power_grid -net $supply -corner slow -voltage_file $out_dir/reports/place.ir_$supply.csv
}
