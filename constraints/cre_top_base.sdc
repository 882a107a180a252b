# ============================================================================
# cre_top_base.sdc : top level constraints of the base revision
# ============================================================================

# ----------------------------------------------------------------------------
# Partition outputs tied off in this revision
# ----------------------------------------------------------------------------

set tied_off {}
foreach link {0 1 2 3 4 5 6 7} {
  foreach bit {64 65 66 67 68 69 70 71 72 73 74 75 79} {
    lappend tied_off "u_replication/egress${link}_data\[$bit\]"
  }
}
foreach bank {0 1 2 3} {
  foreach bit {1 3 5 7 9 11 13 15} {
    lappend tied_off "u_replication/bank${bank}_lane_accept\[$bit\]"
  }
}

# The base revision has no priority class. The replication ties the egress
# words' reserved bits 75:64 and class bit 79, and the class-1 accept of each
# bank lane, to 0, so its timing view has no arc to these pins. They are held
# at that value, so that the ports and bank pins behind them count as
# constant rather than unconstrained.
set_case_analysis 0 [get_pins $tied_off]
