.. ===========================================================================
.. run16_partition_routing.rst : clock trees and routing of the partitions
.. ===========================================================================

==================================================
Runs 16 and 17: clock trees and routing, partitions
==================================================

1. Clock tree and ports
=======================

The first clock tree of the replication, with RVT buffers and the clock pin
at the strip's west end, was 490 to 512 ps deep. Every port path loses a
tenth of the tree to the early and late derates, since a port's delay counts
from the mean arrival and no reconvergence credit applies to it. Hold repair
at the 3,000 lane inputs then ran into its buffer limit::

    [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 10815 buffers
    figures of cre_replication cts: ... wns_ps -40.7 tns_ps -137.5 hold_ps -88.6

Three changes followed: the delay cells were freed for hold repair, the
clock buffers became LVT, and the strip's clock pin moved to the middle of
its south edge. The tree came down to 311 to 329 ps and hold repair to a few
hundred cells.

2. Register files
=================

Detailed routing left markers only at the pins of unmirrored register
files, whose pins abut the supply stripes of the macro and fall on M5
tracks. A routing blockage over the edge band made it worse; a half-step
shift of the macro left 6; mirroring every register file left none.

=============================== ================ ========================
Register file placement         Bank markers     Replication markers
=============================== ================ ========================
unmirrored (run 16, first)      321              5,800
edge band blocked               692              not run
half grid step to the right     6                not run to the end
mirrored (MY)                   0                0
=============================== ================ ========================

3. Sign-off timing of the bank
==============================

``signoff run signoff/cre_bank.toml --only timing`` on run 16's bank took
23 minutes and met setup and hold (``setup_slack_ns=0.015745
hold_slack_ns=0.011484``). It found three things, each mended in run 17:

::

    fail slew/func/TT: 62.391 ps (at most 60), u_sched.g_group[248].completions_q[1]$_SDFF_PP0_/CLK; 9 of 11798 pins over
    fail slew/func/SS: 10 pins over; worst clockgate$_326/SE 0.471 ns (at most 0.32)
    fail port_buffers: 78 ports meet logic with no buffer or pad between

The tree now aims at 50 ps at the registers, scan_en is repaired after
global routing and in the routed repair, and every port gets a buffer after
placement.

4. Equivalence of the routed netlists
=====================================

The equivalence check of run 17's routed bank against its RTL failed::

    Found difference for PO: u_jobs.g_bitmap[3].u_bitmap.u_macro.clk (index 0)
    Verdict: NOT-EQUIVALENT (exit 1)

The clock tree stage joined each memory's clock pin to the nearest tree
buffer, and that buffer could sit behind a clock gate. The stage now takes
only buffers that the memory's own clock net reaches through buffers. Run
18's routed bank and replication are equivalent to their RTL.

5. Results
==========

The table gives the finished partitions at the slow corner for setup and
the fast corner for hold, on extracted wires, as the flow reports them.

=============== ===== ======= ======== ======= ======= =========
Level           Run   WNS ps  Hold ps  Markers Cells   Cell um2
=============== ===== ======= ======== ======= ======= =========
cre_bank        16    +11.5   +11.8    0       79,441  11,480
cre_replication 16    -0.2    +7.7     0       59,433  10,812
cre_bank        17    +11.9   +11.1    0       80,696  11,578
cre_replication 17    +0.2    +8.2     0       59,960  10,551
cre_bank        18    +0.8    +10.4    0       80,639  11,568
cre_replication 18    +4.3    +8.3     0       60,411  10,555
=============== ===== ======= ======== ======= ======= =========

Not checked by these runs: the global router's estimate of the clock trees
read 93 to 138 ps of skew before detailed routing, which the routed repair
brought back; the whole sign-off runs are recorded in their own records.
