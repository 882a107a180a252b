# ============================================================================
# setup.tcl : settings of the top level
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The partitions block M1 to M6 and M7 runs north-south, so every east-west
# wire of the top runs in the channels beside the strip: they are kept near
# the 12 um limit.
set own_utilization    0.50
set west_minimum       20.736
set channel_minimum    10.0
set channel_maximum    12.0
set south_margin       6.48
set east_margin        6.912
set x_grid             1.728
set y_grid             2.16
set corner_keepout     2.0
set side_pin_layer     M4
set south_pin_layer    M3
set pin_pitch_tracks   4
set south_pitch_tracks 64
set south_centre_pins  {clk scan_en test_mode}
set repl_pins          $::env(FLOW_REPL_PINS)
set macro_row_halo     2.0

# Rows stop two rows short of the north and south edges: rails on the die
# edge get no vias to the straps, and their cells saw a drop of 6.7 %.
set core_margin        0.54

set tap_cell           TAPCELL_ASAP7_75t_R
set tap_width          0.108
set tap_distance       25

# Every third M7 track is kept free over the whole die. Supply straps use
# the two tracks between, at the least M7 width, since a wider strap would
# reach a reserved track.
set reserved_layer     M7
set reserved_every     3
set grid_top_layer     M7
set grid_m5_pitch      5.4
set grid_m6_pitch      5.4
set grid_m7_width      0.032
set grid_m7_spacing    0.032
set grid_m7_pitch      5.76
set grid_partitions    {cre_bank cre_replication}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains        [define_value CRE_TOP_CHAINS]
set scan_limit         300
set scan_excluded      {*reset_sync* *u_rst*}
set scan_out_gate      AND2x2_ASAP7_75t_R
# The APB clock's chain takes port pair 6 (interface datasheet, section 1).
# Clock roots are named as the stitcher prints them: port and inversion.
set scan_clock_ports   {pclk0 {6}}

# ----------------------------------------------------------------------------
# Placement and timing
# ----------------------------------------------------------------------------
set routing_layers     M2-M7
set signal_rc_layers   {M2 M3 M4 M5}
set clock_rc_layer     M5
set placement_density  0.70
# Scan flops stay free for sizing: an output port's flop drives the wire to
# its pin, and SDFHx1 alone gave it 145 ps.
set dont_use           {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

# Flat timing of the die takes the port budgets from a register near the
# mean of every register of the die, which shares less of the clock tree
# with the top's ingress queues than the top's own reference does, so the
# derates leave those paths less room flat than alone. With no margin here
# the queues missed hold by 6 to 8 ps flat (run 41); with 20 ps their setup
# missed by 19.5 ps (run 42), and with 9 ps the routed tree repair took the
# top's setup to -18.5 ps (run 43). Hold at the clocked inputs is repaired
# against an arrival this much earlier than the constraints give.
set port_hold_margin   5
set port_hold_ports    {ingress?_valid ingress?_data* egress?_credit_*}

# The same holds for setup at the clocked outputs, whose budget is the
# specification's 440 ps. The ingress ready outputs missed by 12 and 17 ps
# flat with +10.6 and +15.2 ps at the top (runs 44 and 45): their clock
# shares less of the tree with the die's reference than with the top's.
set port_setup_margin  35
set port_output_delay  440
set port_setup_ports   {ingress?_ready egress?_valid egress?_data*}

# The delay cells are barred with the other small cells of the library, but
# hold repair at the ports needs them: a port's earliest data comes with the
# mean clock arrival, which the capturing register's late clock passes by a
# tenth of the tree under the derates. They are freed for hold repair only.
set hold_cells         {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Partitions at the power that their own placed runs report
set switching_activity 0.1
set macro_power_mw     {cre_bank 64 cre_replication 67}

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------
# Gaps take the fill of the threshold flavour beside them, so every flavour
# is offered.
set fill_cells         {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_*
                        DECAPx2_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_*
                        DECAPx10_ASAP7_75t_*}
