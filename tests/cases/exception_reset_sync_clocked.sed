# ============================================================================
# exception_reset_sync_clocked.sed : reset synchronizers asserted on their clock
# ============================================================================

# The synchronizer's flops lose the asynchronous clear, so a falling reset
# reaches them only at the next edge of their own clock. On pclk that is up
# to 10 ns, far past the 800 ps that the constraints allow. Applied to a
# copy of the synchronizer's RTL.
s/always @(posedge clk or negedge arst_n)/always @(posedge clk)/
