.. ===========================================================================
.. run24_port_paths.rst : port paths, resets and clock leaves, runs 24 to 33
.. ===========================================================================

==================================================
Runs 24 to 33: port paths, resets and clock leaves
==================================================

1. Starting point
=================

The top's whole sign-off run on layout run 22 failed setup on the credit
ports by up to 61 ps and found the core reset pin reaching 564 clock-gate
enables. The replication's run on layout run 20 missed setup by 14 ps on
128 lane inputs, and the bank's run on the same layout read a clock slew of
68.5 ps at the typical corner against 60 at 13 registers.

2. Core reset
=============

The reset reached the gates through the synchronizer's test bypass, which
the crossing check follows as a path from the pin. Every core register is
reset synchronously, so the synchronizer's output now passes one more
register of ``clk`` before it fans out. Traced through the synthesized top,
the pin then reaches only the two synchronizer stages (asynchronous clear),
that register and the running flag's synchronizer::

    before (layout run 22):  ICGx1 ENA 36, flip-flop D 524, partition rst_n 5, synchronizer RESETN 2
    after  (synthesis):      synchronizer RESETN 2, flip-flop D 2

3. Credit ports
===============

The top counts its 360 ps of credit input budget from the mean arrival at
its own registers, which the tree clocks about 120 ps after the strip's
(620 ps against 168 ps at the strip's clock pin and its own 330 ps tree).
The strip's credit budget was first raised to take that offset. Its credit
registers are clocked 15 ps before the strip's mean at SS and 62 ps after
it at FF, so the hold cells that FF asked for were too slow at SS for the
shorter room, and the strip's layouts missed both ways:

======= ====================== ========== ========= =================================
Run     Credit budget (strip)  Setup ps   Hold ps   Worst path
======= ====================== ========== ========= =================================
24      560 ps                 -6.4       -6.3      egress1_credit_port[2] (setup)
25      540 ps                 -22.6      +4.4      egress2_credit_port[2]
======= ====================== ========== ========= =================================

The credit returns are now registered at the block's ports in the top, and
the strip's budget is back at 400 ps. The datasheet states the extra cycle.

4. Lane inputs
==============

Run 26 gave the strip's lane inputs 440 ps in place of 480, on a netlist
synthesized for those constraints. Detailed routing turned -28 ps at global
route into -94.5 ps: a BUFx2 port buffer drove 34 fF with a slew of 285 ps
into a hold buffer. The budget went back to 480 ps (run 27, which repeated
run 20's strip to the cell: -0.1 ps, hold +8.1 ps). Routed repair now keeps
a setup margin of 20 ps in the strip, against the 14 ps by which sign-off's
extraction read the lane inputs later than the flow's.

5. Clock leaves
===============

The memories' clock pins are joined to the nearest ungated buffer after the
tree is built. A memory pin loads it with 25 fF, and in the strip a BUFx4
leaf with two of them and seven registers read 106 ps at the typical corner
(run 28). A tree built for 35 ps in place of 50 ps alone made the bank worse
and was dropped. From run 29, every buffer that takes a memory becomes a
BUFx12f. The figures below are the worst register clock pin at the typical
corner on the flow's own extraction.

======= ==================== ==================== ============================
Run     Bank                 Strip                Tree
======= ==================== ==================== ============================
20      57.7 ps (68.5 at     not measured         50 ps aim
        sign-off)
28      64.8 ps, 36 pins     105.9 ps, 38 pins    35 ps aim
        over 60              over 60
29      49.3 ps              51.3 ps              50 ps aim, strong memory
                                                  buffers
======= ==================== ==================== ============================

6. Results
==========

The finished layouts at the slow corner for setup and the fast corner for
hold, on the flow's extraction, are given below.

======= ================ ======== ======== ======= =========
Run     Level            WNS ps   TNS ps   Hold ps Markers
======= ================ ======== ======== ======= =========
27      cre_top          +0.6     0        +8.2    0
29      cre_bank         +3.0     0        +10.2   0
29      cre_replication  +5.0     0        +4.8    0
======= ================ ======== ======== ======= =========

Run 27's top was laid out on run 27's strip and run 20's banks, with the
registered reset and the credit registers; its worst paths are the egress
outputs of the strip at +0.6 ps.

7. Back to run 20's trees
=========================

The top on run 29's bank (strong memory buffers) missed setup by 114 ps
(run 30) and, on run 20's strip, by 142 ps (run 31) at the strip's egress
outputs. The top's hold repair had put up to 235 ps of delay cells on
them, because the partitions' registers now sat earlier against the top's.
Run 32 registered the egress words at the top's ports: its 640 registers had
to stand between the strip's east edge and the die's, and detailed routing
ended with 80,673 markers and 167 wiring faults, with setup missed by 98 ps
into those registers. That RTL change was taken out again.

Run 33 rebuilt run 20's bank and strip and run 27's top from the committed
flow, cell for cell (the same cell counts, areas and slacks). It is the
present layout: bank +10.6 ps, strip -0.1 ps, top +0.6 ps, hold +10.7,
+8.1 and +8.2 ps, no markers. The typical-corner clock slew at the memory
leaves stays open.

::

    -142.0      6  u_replication/egress6_data[62] -> egress6_data[62]          (run 31)
    -98.1       2  u_replication/egress2_data[20] -> egress_word_q[180]/D      (run 32)
    droute: 80673 router markers and 167 wiring faults left                   (run 32)
