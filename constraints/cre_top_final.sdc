# ============================================================================
# cre_top_final.sdc : top level constraints of the final drop
# ============================================================================

# The final drop ties only the egress words' reserved bits 75:64 inside the
# replication, whose timing view has no arc to them, so layout sees no path
# there either way. Sign-off holds them as constant with
# cre_top_final_reserved.sdc. Read in layout, that file changed placement
# enough that the tree builder made the top's tree 58 ps shorter, and the
# partitions could no longer be aligned with it (run 49).
