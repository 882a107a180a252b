# ============================================================================
# eco.tcl : late changes of the top level
# ============================================================================

# ----------------------------------------------------------------------------
# Hold margin
# ----------------------------------------------------------------------------
# The routed tree repair that the partitions run took the top's hold from
# +8.1 to +3.9 ps at the ingress queues (run 41), and its setup from +5.5 to
# -18.4 ps (run 43), so the top leaves its tree as routed: its clock slew
# at the registers was 27 ps at sign-off, against 60. Hold is repaired to
# the flow's margin, and setup keeps the margin of the die's ports.
source $flow_dir/$level/clock.tcl
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -rounds 2 \
  -extract_args [list -ext_model_file $rc_rules] -design_args -case_ports
