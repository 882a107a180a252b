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
  $out_dir/reports/scan_chains.rpt $scan_clock_ports

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------
global_placement -timing_driven -incremental -density $placement_density
estimate_parasitics -placement

# Every port that switches gets a buffer of its own, which later repairs
# keep, so that no port meets logic straight. The test ports and the scan
# outputs behind them are constant in this mode but switch in shift mode, so
# their case values are lifted while the buffers go in.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
buffer_ports
set_case_analysis 0 $test_ports

# An input that no logic reads keeps no buffer, whose input would be an
# endpoint without a check.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match input* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
      break
    }
  }
}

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
