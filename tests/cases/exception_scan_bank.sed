# ============================================================================
# exception_scan_bank.sed : head of bank chain 0 shifting in functional mode
# ============================================================================

# The scan enable of the first flop of the bank's chain 0, whose scan input
# is scan_in[0], is tied high, so the flop takes scan_in with scan_en low.
# Applied to a copy of the bank's laid-out netlist.
/\\u_sched\.g_group\[141\]\.completions_q\[7\]\$_SDFF_PP0_ /{
:pins
/;/!{
N
b pins
}
s/\.SE([^)]*)/.SE(1'b1)/
}
