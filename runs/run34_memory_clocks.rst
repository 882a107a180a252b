.. ===========================================================================
.. run34_memory_clocks.rst : memory clock buffers and scan port clocks, run 34
.. ===========================================================================

==================================================
Run 34: memory clock buffers and scan port clocks
==================================================

1. Starting point
=================

On layout run 33 the replication's whole sign-off run missed the clock slew
limit at the typical corner (68.0 ps against 60 at 9 registers), its egress
port registers sat up to 87 ps after the mean at SS (limit 40), and 128 lane
inputs missed setup by 14 ps. The bank read 68.5 ps of slew on run 20. The
top's run missed shift-mode output hold at ``scan_out[6]`` by 261 ps.

2. Memory clock leaves
======================

The memories' clock pins were joined to the nearest leaf buffer of the
register tree after the tree was built. Each pin adds 25 fF, so the leaf's
own registers took the slow edge, and in flat timing a strip leaf (BUFx4)
drove 54.7 fF at a slew of 182 ps at SS. From run 34 each memory gets a BUFx8
of its own, fed from the input net of its nearest leaf, so that it is
clocked with that leaf and loads none of its registers (``memory_buffers_own``
in the partitions' clock settings; 11 buffers in the bank, 8 in the strip).

The figures below are the worst register clock pin at the typical corner,
read from the finished layouts with the flow's own extraction.

======= ==================== ====================
Run     Bank                 Strip
======= ==================== ====================
33      57.7 ps, 0 over 60   107.8 ps, 11 over 60
34      31.5 ps, 0 over 60   42.7 ps, 0 over 60
======= ==================== ====================

The strip's routed repair now aims 20 ps above zero, since sign-off's
extraction read the lane inputs 14 ps later than the flow's own.

3. Scan port clocks
===================

Chains were given to the scan ports west to east, so the port pair of the
APB clock's chain followed placement, and the shift constraints timed every
scan port to both clocks. The output of that chain was then held against the
core clock's output delay, 261 ps earlier than any capture by the tester. A
false path through the output port matched no path in the early check. The
stitcher now takes fixed port pairs for a named clock, pair 6 for ``pclk``
at the top (where placement had put it), and the shift constraints time
``scan_in[6]`` and ``scan_out[6]`` to ``pclk`` and every other scan port to
``clk``, with no exception. The interface datasheet gives the assignment.
On run 33's top, ``signoff run --only slack,exceptions,sdc,constrained``
with the new constraints passed the slack check in both modes.

4. Results
==========

The finished layouts at the slow corner for setup and the fast corner for
hold, on the flow's extraction, are given below. No level has a router
marker.

================ ======== ======== ======== ======== ========
Level            WNS ps   Hold ps  WNS ps   Hold ps  Cells
                 run 33   run 33   run 34   run 34   run 34
================ ======== ======== ======== ======== ========
cre_bank         +10.6    +10.7    +9.6     +1.3     79,765
cre_replication  -0.1     +8.1     +1.0     +8.1     60,831
cre_top          +0.6     +8.2     +0.6     +1.7     21,523
================ ======== ======== ======== ======== ========

The bank's hold margin fell from 10.7 to 1.3 ps at a scan input
(``u_sched.g_group[16].completions_q[0]/SI``, 32 ps of skew between chain
neighbours on different leaves). The top's worst hold is an ingress input
at +1.7 ps.

Flat timing of run 34 (``make -f tools/xcheck.mk flat-timing-routed``) is
given below. The setup misses are the strip's egress outputs, which flat
timing budgets from the mean over every register of the die, partitions
included, where sign-off at the top budgets from the top's own registers.
The hold misses are ingress inputs, budgeted the same way.

=========== ====== ============ ============ ============
Mode        Corner Setup WNS ps Setup TNS ps Hold WNS ps
=========== ====== ============ ============ ============
func        SS     -32.1        -2731.4      -9.8
func        FF     +130.1       0            -17.4
shift       SS     +410.3       0            -9.8
shift       FF     +616.1       0            -17.4
=========== ====== ============ ============ ============

Against run 33 (-3.1 ps setup, -3.0 and -0.8 ps hold) the flat port paths
are worse. The paths between levels inside the die pass: the worst is
+2.0 ps from bank 2's status register to the top's feed.

::

    u_replication  cre_top  -32.1  564  u_replication/g_link[0].u_drain.egress_copy[2]$_DFFE_PP_/QN -> egress0_data[2]
    u_bank2        cre_top    2.0   61  u_bank2/u_count.status_valid_q$_SDFF_PP0_/QN -> g_feed[2].u_feed.response_data[21]$_DFFE_PP_/D

The own checks on run 34: every chain shifts at every level (``check-scan``,
330 chains at the top), SLVT is 5.55%, 6.10% and 10.32% of cells.
