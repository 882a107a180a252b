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
# Outputs of the final drop
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["egress*_data[64]", "egress*_data[65]", "egress*_data[66]",
          "egress*_data[67]", "egress*_data[68]", "egress*_data[69]",
          "egress*_data[70]", "egress*_data[71]", "egress*_data[72]",
          "egress*_data[73]", "egress*_data[74]", "egress*_data[75]"]
reason = "bits 75:64 of the egress word are its reserved field, which the final drop ties to 0 as the base does (interface datasheet, section 4.1)"

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------

# The mutant check's netlist of the lane buffer does not simulate as its RTL
# in the final drop: each variable part-select store of the class order
# lists is written as a part-select with a negative base, which the bench's
# simulator gets wrong, so every run fails with no mutant on. The buffer is
# simulated as written and draws no mutant in this revision; the base
# revision's configurations still draw mutants in it.
[[mutants.keep]]
module = "cre_repl_lane_buffer"
reason = "the check's netlist of its class order lists (variable part-select stores) does not simulate as the RTL in the bench's simulator, so with no mutant on every run fails; its RTL passes every run"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

[[fault]]
name  = "final_lane_grant_removed"
patch = "tests/faults/final_lane_grant_removed.patch"
fails = "bench:run/test=final"
