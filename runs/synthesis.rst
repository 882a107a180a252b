.. ===========================================================================
.. synthesis.rst : first synthesis of every level and revision
.. ===========================================================================

=====================================
First synthesis
=====================================

Every level was synthesized in both revisions at 0.8 ns, at the SS corner,
from the RTL in the working tree, with ``make synth`` (``tools/``). The bank
RTL was not yet committed at the time of the run. These counts replace the
estimates of the *Miltenberg-CRE specification*, sections 1 and 7.2, and set
the scan chain counts of its section 6.

1. Cell counts
==============

The counts below are taken from each netlist. Flip-flops are plain ones,
before scan replacement. Area is the cells' area with the macros, and at the
top without the hardened partitions. The SLVT share counts standard cells.

=================== ======== ======= =========== =========== ====== ============ ======
Level               Revision Cells   Flip-flops  Clock gates Macros Area (um2)   SLVT
=================== ======== ======= =========== =========== ====== ============ ======
``cre_top``         base     9,818   3,399       66          5 (a)  1,561.5      1.2%
``cre_top``         final    9,747   3,399       66          5 (a)  1,559.6      1.4%
``cre_bank``        base     74,736  11,704      1,299       11     16,475.8     12.7%
``cre_bank``        final    86,273  14,590      1,685       11     18,307.5     16.4%
``cre_replication`` base     44,622  16,888      2,412       8      10,194.3     2.8%
``cre_replication`` final    62,945  19,664      2,773       8      12,886.3     5.0%
=================== ======== ======= =========== =========== ====== ============ ======

(a) the four banks and the replication, as black boxes.

Every SLVT share is below the 28% limit. Every level is within the size of
its limits file (66,000, 94,000 and 142,000 cells).

The bank is much larger than planned. Its standard cells take 9,734 um2 in
the base and 11,565 um2 in the final drop, about 10,590 and 12,630 um2 once
the flip-flops become scan flip-flops. The placeable area of the 165 x 135 um
outline, after the macros and their keep-out bands, is about 13,170 um2, so
the bank would sit at about 80% (base) and 96% (final drop) against the
planned 59% and 63%. The replication comes to about 44% and 58% against 51%
and 57%, so its final drop is one point over. The bank's cells average
0.13 um2, against the 0.17 um2 of the estimate, so the excess is in the
count: 74,736 cells against 44,000.

2. Timing
=========

The slack below is the synthesis tool's estimate of the placed netlist,
with ideal clocks and with the port budgets counted from the mean clock
arrival.

=================== ======== ============== ==========================================================
Level               Revision Slack (ps)     Latest path
=================== ======== ============== ==========================================================
``cre_top``         base     +5             ``u_queue.fill[1]`` to the link queue's tail clock gate
``cre_top``         final    +4             ``u_queue.fill[1]`` to ``u_feed.notify_data[1]``
``cre_bank``        base     -252           ``rst_n`` to ``notify_ready[0]``
``cre_bank``        final    -236           ``rst_n`` to ``notify_ready[0]``
``cre_replication`` base     +13            ``u_arbiter.last_grant[0]`` to ``u_credits.credit_ready[3]``
``cre_replication`` final    0              ``u_buffer.order[7]`` to ``u_arbiter.queue_wdata[60]``
=================== ======== ============== ==========================================================

The bank misses by far, and since synthesis then relaxes the whole clock, the
rest of its netlist is slower than it need be. Its latest paths by the
estimate are listed below.

============================================================= ======================================== ===========
From                                                          To                                       Slack (ps)
============================================================= ======================================== ===========
``rst_n`` (port)                                              ``notify_ready[1:0]`` (port)             -49 (-252
                                                                                                       without wires)
``u_sched.g_group[161].round_q[1]``                           ``u_count.status_data_q[66]``            -166 (base),
                                                                                                       -209 (final)
``u_ingress.u_traffic_fifo.read_pointer[0]`` (final)          ``u_jobs.g_entry[*].u_word_gate`` enable -173
``u_count.b3_group[6]``                                       ``u_count.status_data_q[6:5]``           -133
``u_count.b2_group[5]``                                       ``u_count.b3_update``                    -115
``notify_valid[0]`` (port)                                    enables of inferred clock gates          -26 (base),
                                                                                                       -37 (final)
============================================================= ======================================== ===========

The first row is a path from port to port. ``cre_bank.v`` forces
``notify_ready`` with the ``rst_n`` pin, so the path spends both partition
budgets (480 + 480 ps) in one cycle of 776 ps and can never meet them. The
scheduler's path to the overflow event bit passes about 30 cells. Both need
RTL changes.

3. Scan chains
==============

Chains hold at most 300 flip-flops, and the count is set from the larger
revision with 20% spare, ``ceil(1.2 x count / 300)``. The top keeps its
``pclk`` flip-flops on a chain of their own.

=================== ============ ============ =========== ============ ===========
Level               Base         Final drop   Larger      Chains       Provisional
=================== ============ ============ =========== ============ ===========
``cre_top``         3,399        3,399        3,399       15 (b)       24
``cre_bank``        11,704       14,590       14,590      59           48
``cre_replication`` 16,888       19,664       19,664      79           64
=================== ============ ============ =========== ============ ===========

(b) 3,310 ``clk`` flip-flops need 14 chains and 89 ``pclk`` flip-flops one;
the formula on the total alone gives 14.

With these counts the top's ``scan_in`` and ``scan_out`` are 15 + 4 x 59 + 79
= 330 bits wide, against 280 with the provisional defines. The counts include
the six flip-flops of the reset synchronizers, which have an asynchronous
clear and no scan twin.

4. Equivalence
==============

Each of the six netlists was proved equal to its RTL with
``make equivalence-LEVEL-REVISION``, in functional mode (``scan_en`` held low,
``scan_out`` left out), from a reset of four cycles and with the reference's
x taken as any value. Every run ended EQUIVALENT, in about a minute.

5. Not covered
==============

The slack is an estimate before placement, so hold, clock skew and the real
wires are not judged. The scan flip-flops and chains come in layout, and
shift mode is not timed here. Synthesis infers about 2,800 clock gates in the
replication's final drop, each driving about seven flip-flops. The RTL was
still changing during the run, so the counts must be taken again once it is
committed.

6. Copy lanes
=============

The final drop of the two partitions was synthesized again at 4 and 2 copy
lanes (trial runs with the lane define set, same script and constraints), to
set the lane count nearest the cell estimates of the specification
(section 1: bank 47,000, replication 71,000, top 33,000 in the final drop).

=================== ========= ========= =========
Level               8 lanes   4 lanes   2 lanes
=================== ========= ========= =========
``cre_bank``        86,273    79,845    76,858
``cre_replication`` 62,945    45,829    36,288
=================== ========= ========= =========

The replication comes nearest its estimate at 8 lanes. The bank stays 60 to
85% above its estimate at every lane count, because most of its cells hold
and update the 256 group states of the scheduler, which the lane count does
not change. Fewer lanes would cut the block's copy rate by a factor of two
or four for a bank that is at most 11% smaller, so the lane count stays at
8. The design is off the estimates by these figures, and no function was
cut or added to move them.

7. Bank after its interface and timing fixes
============================================

The bank was synthesized again after its traffic channel, credit loop,
picker and B1/B2 changes (``make synth-cre_bank-base``,
``make synth-cre_bank-final``). The table below gives the new counts.

========= ======= =========== =========== ====== ============
Revision  Cells   Flip-flops  Area (um2)  SLVT   Slack (ps)
========= ======= =========== =========== ====== ============
base      70,601  11,798      16,612.9    8.7%   +12
final     81,525  14,229      18,131.0    10.8%  +32
========= ======= =========== =========== ====== ============

The scan chain count of 59 per bank still holds 20% spare over the final
drop's 14,229 flip-flops. The replication's base netlist after its statistics
select was registered has 44,205 cells and 16,891 flip-flops (+4 ps).

8. Bank with the job table's kept bit
=====================================

Commit 750a450 gives each of the bank's 16 job entries a kept bit, which the
idle query reads. The bank of both revisions was synthesized again (``make
synth-cre_bank-base``, ``make synth-cre_bank-final``), and the RTL of the
commit before it (f357929) in a scratch folder with the same targets. The
counts of each netlist's report are listed below.

========= ============= ======= =========== =========== ============ ============
Revision  RTL           Cells   Flip-flops  Clock gates Area (um2)   Slack (ps)
========= ============= ======= =========== =========== ============ ============
base      f357929       67,812  11,814      1,343       16,426.9     +4
base      750a450       69,990  11,830      1,343       16,559.5     +7
final     f357929       78,557  12,454      1,540       17,407.9     +3
final     750a450       79,291  12,470      1,540       17,452.7     +12
========= ============= ======= =========== =========== ============ ============

The 16 flip-flops are the kept bits. The rest of the change in cells comes
from the timing-driven mapping, whose estimated worst path in both
revisions starts at the state read's group register in B3, the path through
the idle query.
