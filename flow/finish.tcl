# ============================================================================
# finish.tcl : fill, late changes and hand-over of every level
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $flow_dir/$level/setup.tcl

load_stage droute
set_propagated_clock [all_clocks]

source $flow_dir/$level/eco.tcl

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement
set markers [detailed_route -check_only -output_drc $out_dir/reports/finish_drc.rpt]
puts "finish: $markers router markers after fill"

# ----------------------------------------------------------------------------
# Hand-over
# ----------------------------------------------------------------------------
save_stage
write_def $out_dir/final.def
write_verilog $out_dir/final.v

# The equivalence check reads logic only, without fill, decap and taps
set physical_only {}
foreach master [[ord::get_db_block] getInsts] {
  set name [[$master getMaster] getName]
  if {[string match FILLER* $name] || [string match DECAP* $name] || [string match TAPCELL* $name]} {
    dict set physical_only $name 1
  }
}
write_verilog -remove_cells [dict keys $physical_only] $out_dir/final_logic.v
routed_parasitics
report_stage
