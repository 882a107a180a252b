# ============================================================================
# cre_bank-final.toml : sign-off configuration of the bank partition, final drop
# ============================================================================

include = ["signoff/cre_bank.limits.toml", "signoff/cre_bank.level.toml", "signoff/final_goals.toml"]
design  = "designs/cre_bank-final.json"

[vars]
revision   = "final"
run_suffix = "-final"

# ----------------------------------------------------------------------------
# Floorplan of the base revision
# ----------------------------------------------------------------------------

# The final drop is laid out in the base revision's floorplan, so its pins
# and outline must equal those of the base revision's routed layout.
[frozen]
start  = "build/pnr/cre_bank/base/final.def"
keep   = ["pins", "pin_order", "outline"]
reason = "the final drop ships in the base revision's floorplan, with no pin or outline change"
