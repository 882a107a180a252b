# ============================================================================
# cre_replication.toml : sign-off configuration of the replication partition, base revision
# ============================================================================

include = ["signoff/cre_replication.limits.toml", "signoff/cre_replication.level.toml"]
design  = "designs/cre_replication.json"

[vars]
revision   = "base"
run_suffix = ""

# ----------------------------------------------------------------------------
# Outputs and inputs of the base revision
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["egress*_credit_class"]
reason = "the base revision has one class, so the class of a returned credit is not read; the final drop reads it"

[[allow]]
what   = "constant_output"
names  = ["bank*_lane_accept[1]", "bank*_lane_accept[3]",
          "bank*_lane_accept[5]", "bank*_lane_accept[7]",
          "bank*_lane_accept[9]", "bank*_lane_accept[11]",
          "bank*_lane_accept[13]", "bank*_lane_accept[15]", "egress*_data[64]",
          "egress*_data[65]", "egress*_data[66]", "egress*_data[67]",
          "egress*_data[68]", "egress*_data[69]", "egress*_data[70]",
          "egress*_data[71]", "egress*_data[72]", "egress*_data[73]",
          "egress*_data[74]", "egress*_data[75]", "egress*_data[79]"]
reason = "the base revision has no priority class: the class-1 accepts, the egress class bit 79 and the reserved bits 75:64 are tied to 0, and the pins stay for the final drop"
