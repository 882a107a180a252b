.. ===========================================================================
.. run01_first_base.rst : first placement of the base revision
.. ===========================================================================

====================================
Run 1: first placement of the base
====================================

1. Outlines
===========

The partition outlines are sized from the synthesized netlists: the standard
cell area and the memories' LEF area over the utilization target (59 % for the
bank, 51 % for the replication partition), with the plan's aspect ratio for
the bank. The bank came out larger than planned, because its netlist holds
9,734 um2 of cells against about 6,300 um2 that the plan's outline allowed.
The replication strip spans both banks and the channel between them, so its
width follows the bank. Its height is set by the 688 egress pins on its east
edge at two M4 tracks each (66 um plus corner keep-outs), not by its
utilization, which would have given about 52 um.

The table below compares the plan with the derived outlines. Utilization is
given for the synthesized cells, after the scan flop swap, and after placement.

=============== ============= ================= =========== =========== ======
Level           Plan um       Outline um        Synthesized Scan cells  Placed
=============== ============= ================= =========== =========== ======
cre_bank        165 x 135     186.624 x 153.36  58.4 %      61.4 %      63.1 %
cre_replication 340 x 72      383.616 x 71.28   37.9 %      42.4 %      43.9 %
cre_top         380 x 370     411.264 x 406.08  7.2 %       --          9.7 %
=============== ============= ================= =========== =========== ======

For the top, utilization counts its own cells and taps over the area left
beside the partitions. The west column stays at its least width (20.7 um),
since the channels and margins already hold far more room than the top's
1,562 um2 of cells need.

2. Timing
=========

Setup missed at every level. The bank's worst paths run from the
scheduler's group state through the picker into the bitmap memories and the
job table, and into the bank's status register. The replication partition
missed on its statistics multiplexer, whose select comes straight from a port.
At the top, the scan ports failed, since the functional constraints time
them as ordinary ports::

    -220.3      2  rst_n -> notify_ready[*]
    -166.2      1  u_sched.g_group[*].round_q[*] -> u_count.status_data_q[*]
     -81.6     32  config_stat_select[*] -> u_statistics.count_data[*]
    -330.0     64  u_replication/scan_out[*] -> scan_out[*]

3. Not checked
==============

Routing, clock tree and hold repair were not run. The early sign-off checks
were run later, on run 2's layout.
