# ============================================================================
# cre_replication-final.toml : sign-off configuration of the replication partition, final drop
# ============================================================================

include = ["signoff/cre_replication.limits.toml", "signoff/cre_replication.level.toml", "signoff/final_goals.toml"]
design  = "designs/cre_replication-final.json"

[vars]
revision   = "final"
run_suffix = "-final"

# ----------------------------------------------------------------------------
# Floorplan of the base revision
# ----------------------------------------------------------------------------

# The final drop is laid out in the base revision's floorplan, so its pins
# and outline must equal those of the base revision's routed layout.
[frozen]
start  = "build/pnr/cre_replication/base/final.def"
keep   = ["pins", "pin_order", "outline"]
reason = "the final drop ships in the base revision's floorplan, with no pin or outline change"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

[[fault]]
name  = "final_lane_grant_removed"
patch = "tests/faults/final_lane_grant_removed.patch"
fails = "bench:run/test=final"
