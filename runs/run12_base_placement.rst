.. ===========================================================================
.. run12_base_placement.rst : placed base revision, all three levels
.. ===========================================================================

========================================
Run 12: placed base revision, all levels
========================================

1. Results
==========

All three levels of the base revision are floorplanned, gridded, scan
stitched and placed at full size, and the floorplan check passes at each.
The table below gives the placed state at the slow corner with ideal clocks.

=============== ================= ====== ====== ======= ======= ======= ======== ========
Level           Outline um        Cells  Placed WNS ps  TNS ps  Hold ps Overflow Drop
=============== ================= ====== ====== ======= ======= ======= ======== ========
cre_bank        186.624 x 153.36  82113  63.5 % -220.6  -13595  -10.5   0        0.98 %
cre_replication 383.616 x 71.28   49767  44.6 % -56.9   -1848   -9.6    0        0.59 %
cre_top         411.264 x 406.62  14055  9.7 %  -206.1  -9318   -6.7    0        0.95 %
=============== ================= ====== ====== ======= ======= ======= ======== ========

The bank places in 40 to 85 s on four threads, the replication partition in
55 to 110 s on two to four, and the top in 20 to 30 s on four. Each floorplan
takes under ten seconds, and the two partitions' views about a minute. The
global router leaves no overflow on any placed level, but it finds 14.7 % of
the replication strip above what detailed routing can fill, around the queue
memories.

2. Paths for the logic owners
=============================

No level meets the 40 ps target. What is left comes from the logic or the
constraints, not from the layout: on each failing bank path the cells alone
take 450 to 630 ps, and run 6 gained nothing from a higher effort.

The table below lists the worst path of each failing group at the slow
corner, with the number of cells on it.

=============== ======== ===== ================================================ ==================================================
Level           Slack ps Cells Startpoint                                       Endpoint
=============== ======== ===== ================================================ ==================================================
cre_bank        -220.6   2     rst_n (port)                                     notify_ready[1] (port)
cre_bank        -183.7   33    u_sched.g_group[222].round_q[1]                  u_count.status_data_q[66]
cre_bank        -100.3   26    u_sched.g_group[222].round_q[1]                  u_jobs.g_bitmap[6].u_bitmap.u_macro/addr_in[2]
cre_bank        -96.8    17    u_count.b3_group[6]                              u_count.status_data_q[7]
cre_bank        -94.9    26    u_sched.g_group[121].round_q[1]                  u_jobs.g_bitmap[0].u_bitmap.u_macro/ce_in
cre_bank        -79.3    28    u_sched.g_group[121].round_q[1]                  u_jobs.g_entry[7].word_q[58]
cre_bank        -72.8    21    u_sched.g_group[234].completions_q[12]           u_sched.g_picker[0].g_block[14].candidate_data[5]
cre_bank        -36.1    --    u_count.b2_group[*]                              u_count.b3_load_header, u_count.b3_update
cre_replication -56.9    15    config_stat_select[1] (port)                     u_statistics.count_data[8]
cre_replication -21.1    7     u_statistics.count_data[10]                      status_stat_data[10] (port)
cre_replication -13.3    5     g_lane[7].u_arbiter...accept_pulse               bank0_lane_accept[14] (port)
cre_replication -12.2    5     scan_in[50] (port)                               u_statistics.sent_count[204]/SI
cre_top         -206.1   5     scan_in[272] (port)                              u_replication/scan_in[56]
cre_top         -140.3   15    rst_n (port)                                     egress7_valid (port)
=============== ======== ===== ================================================ ==================================================

The bank's readies are forced low by rst_n through one gate, which the 480 ps
input and output budgets cannot both hold. The scheduler's group state
reaches the bitmap memories' address, the job table and the status register
in one cycle through the 256-group picker. The replication partition selects
its statistics counter with a port that is not registered first. At the top,
the scan inputs are timed in functional mode, and the reset's forcing of the
egress and ingress ports crosses the die in 360 ps.

3. Sign-off, early checks
=========================

The early checks pass for both partitions on these layouts (lock, placement
taps, sdc, constrained, exceptions). At the top, constrained fails: 136
endpoints are unconstrained in each mode, egress data bits 64 to 75 and 79
of every link and eight lane_accept pins of each bank. They are constant in
the base revision, so the partitions' timing views give them no arcs. With the
top's later constraints, exceptions failed too: two
exceptions (lines 83 and 102) have no written reason.

4. Not checked
==============

Clock tree, routing, DRC and the final drop were not run on these layouts.
The final drop's flop counts (14,590 in the bank, 19,664 in the replication
partition) exceed 300 flops a chain with the present 48 and 64 chains.
