# ============================================================================
# clock.tcl : clock tree settings of the top level
# ============================================================================

set clock_layers       M4-M7
# Trees with a trunk of BUFx4 cells on long wires put the top's registers
# 30 to 50 ps after the partitions' at SS and made their delay grow more
# from FF to SS than that of the partitions (runs 57 and 59: the final
# drop's ingress paths missed setup by 113 ps, and the base's clock plan
# left the strip 17.7 ps early at FF). The tree is built from the two
# strong cells.
set clock_buffers      {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer  BUFx12f_ASAP7_75t_L
set clock_max_skew     30

# Sign-off allows 60 ps at the registers at the typical corner; the tree
# aimed at the library's own limit reached 62 ps there once routed.
set clock_sink_slew    50
set memory_clock_pins  {clk wclk rclk}
# Hold reads 4 to 6 ps worse in flat timing than at the level's own
# sign-off, which must keep at least 5 ps: the flow repairs to 8.
set hold_margin        8
# Flat timing counts the ingress inputs from the die's mean clock arrival,
# which lies a few ps from the top's own (run 39: top +0.3 ps, flat -4.8 ps
# at the ingress queues), so routed repair aims 10 ps above zero.
set setup_margin       10

# Repair before routing stopped at zero, and routing then took 2 to 7 ps
# from the ingress queues' input paths (run 47: -2.2 ps at the top, -6.4 ps
# flat). Repair after the tree and at global route keeps the routed margin,
# and hold repair there may not take setup below it (run 48).
set early_setup_margin 10
set memory_buffers_strong 0
set memory_buffers_own 0
set memory_clock_buffer BUFx8_ASAP7_75t_L

# Partition clock pins are delayed until each partition's registers meet
# the mean of the top's own (flow/clock_plan.tcl). The limit is under half
# of sign-off's 40 ps port register window.
set clock_plan             1
set clock_plan_pin         clk
set clock_plan_first_buffers {BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set clock_plan_fine_buffers {BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set clock_plan_coarse      60
set clock_plan_tolerance   8
set clock_plan_rounds      12
set clock_plan_limit       15
