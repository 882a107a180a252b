# ============================================================================
# xcheck_reset_error_lost.sed : bridge answers without error in core reset
# ============================================================================

# Applied to a copy of cre_bridge_core.v. Only the reset branch changes.
/if (reset) begin/,/end else begin/s/result_error <= ~table_kept;/result_error <= 1'b0;/
