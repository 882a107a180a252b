.. ===========================================================================
.. run18_top_routing.rst : first routed top level, runs 18 to 22
.. ===========================================================================

==============================================
Runs 18 to 22: the top level to GDS
==============================================

1. Run
======

The top was placed, given its clock tree, routed and filled with the
partitions as hardened blocks, from their abstracts and timing views of the
same run. Every run routed the top without a marker. The tree balances the
top's own registers against the partitions' insertion delay from their
views (``max_clock_tree_path``, 324 to 357 ps at the slow corner for the
bank), so the top's registers sit about 600 ps deep::

    [INFO CTS-0901]  Latency 196.0 - 626.8 ps, skew 430.7 ps   (run 18; the spread is partition pins against registers)

2. Port paths
=============

A tenth of that depth is lost on every port path to the early and late
derates, against the mean arrival that the port delays count from, and the
same loss at the fast corner asks for delay cells on every input. An input
with 400 ps outside thus keeps about 310 ps for its logic, its wire and the
hold cells. The ingress words pass five gates into the link queues before
any register, and the credit and egress ports cross the east margin into
the strip's own port budget, so these are the paths that miss.

::

    -88.0      6  ingress1_valid -> g_link[*].u_ingress.g_bank[*].u_queue.fill[*]$_SDFF_PP0_/D   (run 18)
    -53.7      3  egress0_credit_port[*] -> u_replication/egress0_credit_port[*]                 (run 18)
    -142.8     3  egress2_credit_port[*] -> u_replication/egress2_credit_port[*]                 (run 20, global route)
    -57.9      3  egress2_credit_port[*] -> u_replication/egress2_credit_port[*]                 (run 22)

The cure is in the RTL: a register on each ingress word at the port, and the
strip's egress and credit registers at its east edge, each one cycle of
latency inside the 15-cycle round budget. It is not made yet.

3. Other changes
================

Run 19 showed a delay cell (HB1xp67) used by repair as a slew buffer on a
15 fF wire into bank 3, at 178 ps; delay cells had been freed for all
repairs, and buffer_ports took them as port buffers too. From run 20 they
are freed for hold repair only. The top's own scan outputs and the test
ports got their buffers in run 19, once their case values were lifted while
buffer_ports ran.

4. Results
==========

The table gives the finished top at the slow corner for setup and the fast
corner for hold, on extracted wires, as the flow reports them.

===== ======= ========== ======== ======= ======= =========
Run   WNS ps  TNS ps     Hold ps  Markers Cells   Cell um2
===== ======= ========== ======== ======= ======= =========
18    -88.0   -15,802    +8.0     0       24,406  3,015
19    -96.6   -192       +8.0     0       22,015  2,788
20    -116.3  -28,909    +4.9     0       21,865  2,852
21    -326.2  -7,559     --       0       22,958  2,907
22    -57.9   -474       +10.0    0       22,863  2,871
===== ======= ========== ======== ======= ======= =========

Run 21 restored the bound of the crossing from ``scan_in`` to the pclk
scan chain, which a false path had removed and the early sign-off run
failed; at one core cycle that bound held a scan input wire across the die
to a register that reads it only in shift mode, 326 ps over. Run 22 bounds
it by half a pclk cycle. Its top misses on the credit ports, by up to 58 ps,
and on the ingress words of link 2, by 0.8 ps.

5. Not checked
==============

Run 19's small TNS came with delay cells on the ports and is not a
like-for-like comparison with run 20. The top's own figures leave out the
paths inside the partitions; the flat timing check covers those once the
whole sign-off runs have written their netlists and parasitics.
