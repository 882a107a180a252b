# ============================================================================
# xcheck_core_reset_from_presetn.sed : core synchronizer driven by presetn
# ============================================================================

# Applied to a copy of cre_top.v. A core reset alone then clears nothing.
/u_core_reset (/,/);/s/\.arst_n    (rst_n),/.arst_n    (presetn),/
