# ============================================================================
# eco.tcl : late changes of the bank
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
# The routed tree repair trades hold for setup round by round: on run 35 it
# took the bank's hold from +11.2 to +1.3 ps at FF for setup from +0.8 to
# +9.7 ps. Hold inside a partition reads 4 to 6 ps worse in flat timing than
# alone, so hold is repaired back to the flow's margin on the new tree.
source $flow_dir/$level/clock.tcl
repair_routed_timing -setup_margin 0 -hold_margin $hold_margin -rounds 2 \
  -extract_args [list -ext_model_file $rc_rules] -design_args -case_ports
