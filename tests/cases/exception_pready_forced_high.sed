# ============================================================================
# exception_pready_forced_high.sed : pready forcing gate of the wrong polarity
# ============================================================================

# The gate on pready ORs in the inverted presetn, so pready is forced high
# for as long as the APB reset lasts. Applied to a copy of the top's RTL.
s/assign pready = pready_q & presetn;/assign pready = pready_q | ~presetn;/
