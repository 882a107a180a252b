# ============================================================================
# exception_egress_valid_unforced.sed : egress link 0 valid not forced by rst_n
# ============================================================================

# The gate that forces egress0_valid low with rst_n is left out, so the port
# follows the reset only through the synchronizer and the replication's own
# reset register, three core edges after the fall. Applied to a copy of the
# top's RTL.
s/assign egress0_valid = egress_valid\[0\] & rst_n;/assign egress0_valid = egress_valid[0];/
