# ============================================================================
# xcheck_ready_not_gated.sed : ingress0_ready no longer forced by rst_n
# ============================================================================

# Applied to a copy of cre_top.v. The ready then stays high until the
# synchronized reset reaches the ingress port.
s/assign ingress0_ready = link_ready\[0\] & rst_n;/assign ingress0_ready = link_ready[0];/
