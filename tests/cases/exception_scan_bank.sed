# ============================================================================
# exception_scan_bank.sed : head of a bank chain shifting in functional mode
# ============================================================================

# The scan enable of the first flop of the bank's chain 54, whose scan input
# is scan_in[54] in the base revision's layout run 63, is tied high, so the
# flop takes scan_in with scan_en low. Applied to a copy of the bank's
# laid-out netlist; a new layout can move the chain's head.
/\\g_lane\[1\]\.u_lane\.g_class\[0\]\.u_queue\.storage\[2\]\[6\]\$_DFFE_PP_ /{
:pins
/;/!{
N
b pins
}
s/\.SE([^)]*)/.SE(1'b1)/
}
