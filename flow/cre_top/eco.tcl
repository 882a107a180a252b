# ============================================================================
# eco.tcl : late changes of the top level
# ============================================================================

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------
# Sign-off allows 60 ps at the registers at the typical corner. Routed, a few
# leaf nets of a tree built for 50 ps came out at 63 ps there (run 18), so
# the routed tree is evened out once more against a tighter aim.
repair_clock_tree -max_slew 45 -extract_args [list -ext_model_file $rc_rules]

# ----------------------------------------------------------------------------
# Hold margin
# ----------------------------------------------------------------------------
# The routed tree repair trades hold for setup round by round: on run 42 it
# took the top's hold from +8.1 to +3.9 ps at FF, at the ingress queues,
# whose gated clocks come about 60 ps after the die's mean. Hold is
# repaired back to the flow's margin on the new tree, and setup keeps the
# margin of the die's ports.
source $flow_dir/$level/clock.tcl
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -rounds 2 \
  -extract_args [list -ext_model_file $rc_rules] -design_args -case_ports
