# ============================================================================
# setup.tcl : settings of the replication partition
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set target_utilization 0.51
set plan_outline       {340.0 72.0}
set outline_from       [expr {[info exists ::env(FLOW_OUTLINE)] ? $::env(FLOW_OUTLINE) : "netlist"}]
# Fixed at RTL freeze: the outline that the base netlist gave at 51% in
# layout run 20, so that a new netlist of either revision keeps the floorplan
set frozen_outline     {383.616 71.28}
set x_grid             1.728
set y_grid             2.16
set macro_x_grid       0.432
set pin_clearance      5.0
set macro_row_halo     2.0
set bank_channel       10.368
set queue_gap          10.8
set east_margin        6.48
set pin_layer          M3
set pin_pitch_tracks   4
set side_pin_layer     M4
set bank_pins          $::env(FLOW_BANK_PINS)
set corner_keepout     2.0

# Rows stop two rows short of the north and south edges: rails on the die
# edge get no vias to the straps, and their cells saw a drop of 6.7 %.
set core_margin        0.54

set tap_cell           TAPCELL_ASAP7_75t_R
set tap_width          0.108
set tap_distance       25

set grid_top_layer     M6
set grid_m5_pitch      2.7
set grid_m6_pitch      2.7

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains        [define_value CRE_REPL_CHAINS]
set scan_limit         300
set scan_excluded      {}
set scan_out_gate      AND2x2_ASAP7_75t_R
set scan_clock_ports   {}

# ----------------------------------------------------------------------------
# Placement and timing
# ----------------------------------------------------------------------------
set routing_layers     M2-M6
set signal_rc_layers   {M2 M3 M4 M5}
set clock_rc_layer     M5
set placement_density  0.70
# Scan flops stay free for sizing: an output port's flop drives the wire to
# its pin, and SDFHx1 alone gave it 145 ps.
set dont_use           {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

# The delay cells are barred with the other small cells of the library, but
# hold repair at the ports needs them: a port's earliest data comes with the
# mean clock arrival, which the capturing register's late clock passes by a
# tenth of the tree under the derates. They are freed for hold repair only.
set hold_cells         {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set switching_activity 0.1
set macro_power_mw     {fakeregfile_128x64 4.0}

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------
# Gaps take the fill of the threshold flavour beside them, so every flavour
# is offered.
set fill_cells         {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_*
                        DECAPx2_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_*
                        DECAPx10_ASAP7_75t_*}
