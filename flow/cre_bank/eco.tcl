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
