# ============================================================================
# cre_top_final.sdc : top level constraints of the final drop
# ============================================================================

# Every partition output switches in the final drop, so nothing is held here.
