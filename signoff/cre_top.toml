# ============================================================================
# cre_top.toml : sign-off configuration of the top level, base revision
# ============================================================================

include = ["signoff/cre_top.limits.toml", "signoff/cre_top.level.toml"]
design  = "design.json"

[vars]
revision   = "base"
run_suffix = ""

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cre_top_func.sdc", "constraints/cre_top_$revision.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cre_top_shift.sdc", "constraints/cre_top_$revision.sdc"]

# ----------------------------------------------------------------------------
# Outputs and inputs of the base revision
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["egress*_credit_class"]
reason = "the base revision has one class, so the class of a returned credit is not read; the final drop reads it"
