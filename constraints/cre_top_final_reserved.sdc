# ============================================================================
# cre_top_final_reserved.sdc : final drop's reserved egress bits, sign-off
# ============================================================================

# ----------------------------------------------------------------------------
# Partition outputs tied off in this revision
# ----------------------------------------------------------------------------

set tied_off {}
foreach link {0 1 2 3 4 5 6 7} {
  foreach bit {64 65 66 67 68 69 70 71 72 73 74 75} {
    lappend tied_off "u_replication/egress${link}_data\[$bit\]"
  }
}

# The egress words' reserved bits 75:64 stay 0 in the final drop, whose
# class bit 79 and class-1 accepts switch. The replication's timing view has
# no arc to the reserved pins, so they are held at their value and the ports
# behind them count as constant rather than unconstrained.
set_case_analysis 0 [get_pins $tied_off]
