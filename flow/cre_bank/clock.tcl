# ============================================================================
# clock.tcl : clock tree settings of the bank
# ============================================================================

set clock_layers       M4-M6
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer  BUFx12f_ASAP7_75t_L
set clock_max_skew     30

# Sign-off allows 60 ps at the registers at the typical corner; the tree
# aimed at the library's own limit reached 62 ps there once routed.
set clock_sink_slew    50
set memory_clock_pins  {clk wclk rclk}
# Hold reads 4 to 6 ps worse in flat timing than at the level's own
# sign-off, which must keep at least 5 ps: the flow repairs to 8.
set hold_margin        8
set setup_margin       0
set early_setup_margin 0

# Strong memory clock buffers (runs 29 to 32) clocked the partitions'
# registers earlier against the top's, whose egress outputs then missed
# setup by 114 and 142 ps. From run 34 each memory has a clock buffer of its
# own beside the nearest leaf, which keeps that leaf's arrival and takes the
# memory pins' load off the leaf's registers.
set memory_buffers_strong 0
set memory_buffers_own    1
set memory_clock_buffer   BUFx8_ASAP7_75t_L

# No partitions below this level
set clock_plan       0
