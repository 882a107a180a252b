# ============================================================================
# exception_scan_bank.sed : head of a bank chain shifting in functional mode
# ============================================================================

# The scan enable of the first flop of the bank's chain 54, whose scan input
# is scan_in[54], is tied high, so the flop takes scan_in with scan_en low.
# Applied to a copy of the bank's laid-out netlist.
/\\g_lane\[0\]\.u_lane\.g_class\[0\]\.head_slice_q\[7\]\$_DFFE_PP_ /{
:pins
/;/!{
N
b pins
}
s/\.SE([^)]*)/.SE(1'b1)/
}
