# ============================================================================
# clock.tcl : clock tree settings of the top level
# ============================================================================

set clock_layers       M4-M7
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer  BUFx12f_ASAP7_75t_L
set clock_max_skew     30

# Sign-off allows 60 ps at the registers at the typical corner; the tree
# aimed at the library's own limit reached 62 ps there once routed.
set clock_sink_slew    50
set memory_clock_pins  {clk wclk rclk}
set hold_margin        8
set setup_margin       0
set memory_buffers_strong 0
set memory_buffers_own 0
set memory_clock_buffer BUFx8_ASAP7_75t_L
