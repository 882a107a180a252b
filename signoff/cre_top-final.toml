# ============================================================================
# cre_top-final.toml : sign-off configuration of the top level, final drop
# ============================================================================

include = ["signoff/cre_top.limits.toml", "signoff/cre_top.level.toml", "signoff/final_goals.toml"]
design  = "designs/cre_top-final.json"

[vars]
revision   = "final"
run_suffix = "-final"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# Sign-off alone holds the reserved egress bits as constant (see
# cre_top_final.sdc).

[[mode]]
name = "func"
sdc  = ["constraints/cre_top_func.sdc", "constraints/cre_top_$revision.sdc",
        "constraints/cre_top_final_reserved.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cre_top_shift.sdc", "constraints/cre_top_$revision.sdc",
        "constraints/cre_top_final_reserved.sdc"]

# ----------------------------------------------------------------------------
# Floorplan of the base revision
# ----------------------------------------------------------------------------

# The final drop is laid out in the base revision's floorplan, so its pins
# and outline must equal those of the base revision's routed layout.
[frozen]
start  = "build/pnr/cre_top/base/final.def"
keep   = ["pins", "pin_order", "outline"]
reason = "the final drop ships in the base revision's floorplan, with no pin or outline change"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# Each removes the every-eighth grant of class 0 from one place, or ends a
# lane's part of a barrier job at the emit of its last copy instead of its
# accept; the final run fails on each.
[[fault]]
name  = "final_drain_grant_removed"
patch = "tests/faults/final_drain_grant_removed.patch"
fails = "bench:run/test=final"

[[fault]]
name  = "final_emitter_grant_removed"
patch = "tests/faults/final_emitter_grant_removed.patch"
fails = "bench:run/test=final"

[[fault]]
name  = "final_pick_grant_removed"
patch = "tests/faults/final_pick_grant_removed.patch"
fails = "bench:run/test=final"

[[fault]]
name  = "final_job_done_at_emit"
patch = "tests/faults/final_job_done_at_emit.patch"
fails = "bench:run/test=final"
