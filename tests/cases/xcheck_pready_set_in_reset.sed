# ============================================================================
# xcheck_pready_set_in_reset.sed : pready flop set instead of cleared
# ============================================================================

# Applied to a copy of cre_apb_slave.v. The output gate hides it while
# presetn is low, not in the two pclk cycles after.
s/pready         <= 1'b0;/pready         <= 1'b1;/
