# ============================================================================
# cre_bank.toml : sign-off configuration of the bank partition, base revision
# ============================================================================

include = ["signoff/cre_bank.limits.toml", "signoff/cre_bank.level.toml"]
design  = "designs/cre_bank.json"

[vars]
revision   = "base"
run_suffix = ""

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

[[fault]]
name  = "b2_bypass_removed"
patch = "tests/faults/b2_bypass_removed.patch"
fails = "bench:run/test=rounds"

# The reconfig run passes with this fault; the early frees of multicast
# entries fail the other runs.
[[fault]]
name  = "tag_barrier_ignored"
patch = "tests/faults/tag_barrier_ignored.patch"
fails = "bench:run/test=multicast"

# Only reset_apb brings a pick into the cycle of a bitmap access; the
# multicast run passes with this fault.
[[fault]]
name  = "pick_stall_dropped"
patch = "tests/faults/pick_stall_dropped.patch"
fails = "bench:run/test=reset_apb"

[[fault]]
name  = "enable_keeps_counts"
patch = "tests/faults/enable_keeps_counts.patch"
fails = "bench:run/test=reconfig"
