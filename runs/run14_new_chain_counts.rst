.. ===========================================================================
.. run14_new_chain_counts.rst : base revision placed with the new chain counts
.. ===========================================================================

==================================================
Run 14: base revision placed with the chain counts
==================================================

1. Inputs
=========

All three levels of the base revision were synthesized again from the
present RTL and placed at full size, the partitions first and the top from
their abstracts and timing views. The netlists carry 59 scan chains in the
bank, 79 in the replication partition and 15 at the top. The replication
partition registers its statistics select, and the top's constraints hold a
setup false path from scan_in and a two-cycle bound on the paths by which
rst_n forces the ports. The bank RTL is the one in which the bank takes
every word that the top launches, with a shorter credit loop.

2. Results
==========

Every level now meets setup at the slow corner with ideal clocks, and the
floorplan check passes at all three levels. Hold is short by 7 to 11 ps at
every level, with ideal clocks and the 8 ps hold uncertainty. Hold is
repaired in the clock tree stage, which was not run. The table below gives
the placed state.

=============== ================= ====== ====== ====== ====== ======= ========
Level           Outline um        Cells  Placed WNS ps TNS ps Hold ps Drop
=============== ================= ====== ====== ====== ====== ======= ========
cre_bank        186.624 x 153.36  75989  63.6 % 23.3   0      -10.9   0.92 %
cre_replication 383.616 x 71.28   48679  44.4 % 28.9   0      -6.9    1.24 %
cre_top         411.264 x 406.62  14486  86.5 % 16.3   0      -6.8    0.75 %
=============== ================= ====== ====== ====== ====== ======= ========

Placed is the share of the core taken by cells, taps and macros, and Drop
is the worse of the two supplies' static drop at the placement stage.

The table below compares run 12 with this run.

=============== ============ ============ =========== ===========
Level           WNS run 12   TNS run 12   WNS run 14  TNS run 14
=============== ============ ============ =========== ===========
cre_bank        -220.6       -13595.2     23.3        0.0
cre_replication -56.9        -1847.5      28.9        0.0
cre_top         -206.1       -9318.3      16.3        0.0
=============== ============ ============ =========== ===========

No path of run 12 fails any longer. The bank's were in the logic, which its
new RTL changed. The replication partition's came from the statistics
select, which is now registered, and the top's from the scan inputs and the
reset's forcing paths, which now carry exceptions.

3. Worst paths
==============

The table below lists the worst setup endpoints of each level at the slow
corner, with the number of cells on each path.

=============== ======== ===== ================================================ ==================================================
Level           Slack ps Cells Startpoint                                       Endpoint
=============== ======== ===== ================================================ ==================================================
cre_bank        23.3     16    u_sched.pick_group_q[0]                          u_jobs.job_last_q[0]
cre_bank        25.3     17    u_ingress.u_traffic_fifo.read_pointer[1]         u_count.b2_epoch_read[0]
cre_bank        26.6     18    u_ingress.u_traffic_fifo.read_pointer[1]         u_count.b2_epoch_read[1]
cre_replication 28.9     9     credit_error                                     status_credit_error
cre_replication 30.6     5     u_statistics.count_data[19]                      status_stat_data[19]
cre_replication 31.4     4     u_statistics.count_data[3]                       status_stat_data[3]
cre_top         16.3     2     u_replication/egress0_data[15]                   egress0_data[15]
cre_top         28.8     2     u_replication/egress3_valid                      egress3_valid
cre_top         29.5     14    u_registers.notify_count[16]                     u_registers.notify_count[31]
=============== ======== ===== ================================================ ==================================================

4. Stage gate and early sign-off
================================

The stage gate passes on both partitions, where the only finding is the hold
shortfall, listed in the open items under slack. It fails at the top on
451 unconstrained endpoints that the open items do not list:

=============================== ========= ==================================================
Endpoints                       Count     Cause
=============================== ========= ==================================================
scan_out of the partitions      315       no arc in the partitions' functional timing views
egress data bits 64 to 75, 79   104       constant in the base revision, no arc in the views
u_bank*/lane_accept             32        constant in the base revision, no arc in the views
=============================== ========= ==================================================

With a copy of the open items that adds one row for each group (keys
cre_top:constrained:egress?_data*, cre_top:constrained:u_bank?/lane_accept*
and cre_top:constrained:scan_out*), the gate passes at the top. Without the
slack rows, it fails on the bank, as the gate's own test requires.

The early sign-off checks (lock, placement taps, exceptions, constrained,
sdc) pass on both partitions. At the top, exceptions and sdc now pass, and
constrained fails on three items. The first two are the same 136 endpoints
in each mode as in run 12 (egress data bits 64 to 75 and 79 of every link
and eight lane_accept pins of each bank), constant in the base revision. The
third is a crossing from clk to pclk with no bound, into
u_apb.address_hold[0]/SI. That flop heads the chain of pclk flops, whose
scan_in port is timed against clk, and the setup false path from scan_in
takes the path out of the clk to pclk bound.

5. Times
========

The steps were timed on this machine with four threads for the bank and the
top and two for the replication partition, as the table below shows. Each
early sign-off run had one core of its own. With three cores, the
partitions' runs took about 510 s each.

=========================================== ==========
Step                                        Seconds
=========================================== ==========
Synthesis, bank                             23
Synthesis, replication                      13
Synthesis, top                              3
Floorplan and placement, bank               60
Floorplan and placement, replication        83
Views of both partitions                    53
Floorplan and placement, top                24
Stage gate, bank                            6
Stage gate, replication                     6
Stage gate, top                             4
Early sign-off, bank                        1064
Early sign-off, replication                 983
Early sign-off, top                         361
=========================================== ==========

6. Not checked
==============

Clock tree, routing, DRC and the final drop were not run on these layouts,
and overflow was not measured at placement. Since no level is routed, the
gate's checks of unrouted nets, router DRC and extracted slack have not run
on a layout yet.
