# ============================================================================
# exception_scan_top_pclk.sed : head of APB chain 6 shifting in functional mode
# ============================================================================

# The scan enable of the first flop of chain 6, whose scan input is
# scan_in[6], is tied high, so the flop takes scan_in on pclk with scan_en
# low. Applied to a copy of the top's laid-out netlist.
/\\u_apb\.address_hold\[0\]\$_DFFE_PP_ /{
:pins
/;/!{
N
b pins
}
s/\.SE([^)]*)/.SE(1'b1)/
}
