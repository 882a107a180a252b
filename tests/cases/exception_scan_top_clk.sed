# ============================================================================
# exception_scan_top_clk.sed : head of core chain 0 shifting in functional mode
# ============================================================================

# The scan enable of the first flop of chain 0, whose scan input is
# scan_in[0], is tied high, so the flop takes scan_in on clk with scan_en
# low. Applied to a copy of the top's laid-out netlist.
/\\g_link\[0\]\.u_ingress\.g_entry\[3\]\.g_small\.word_q\[1\]\$_DFF_P_ /{
:pins
/;/!{
N
b pins
}
s/\.SE([^)]*)/.SE(1'b1)/
}
