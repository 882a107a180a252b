# ============================================================================
# exception_scan_replication.sed : head of replication chain 0 shifting in functional mode
# ============================================================================

# The scan enable of the first flop of the replication's chain 0, whose scan
# input is scan_in[0], is tied high, so the flop takes scan_in with scan_en
# low. Applied to a copy of the replication's laid-out netlist.
/\\g_lane\[0\]\.g_bank\[2\]\.u_buffer\.input_port\[2\]\$_DFF_P_ /{
:pins
/;/!{
N
b pins
}
s/\.SE([^)]*)/.SE(1'b1)/
}
