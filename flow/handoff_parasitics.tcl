# ============================================================================
# handoff_parasitics.tcl : extracted parasitics of a finished level
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

read_libraries
read_db $out_dir/finish.odb

extract_parasitics -ext_model_file $rc_rules
write_spef $::env(HANDOFF_SPEF)

if {![file exists $::env(HANDOFF_SPEF)] || [file size $::env(HANDOFF_SPEF)] == 0} {
  error "views: no parasitics written to $::env(HANDOFF_SPEF)"
}
