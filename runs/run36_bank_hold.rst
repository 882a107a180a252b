.. ===========================================================================
.. run36_bank_hold.rst : hold margin of the bank, run 36
.. ===========================================================================

==================================
Run 36: hold margin of the bank
==================================

1. Cause and fix
================

On runs 34 and 35 the bank left detailed routing at setup +0.8 ps and hold
+11.2 ps, and its routed clock tree repair then traded hold for setup in
two rounds::

    [INFO CTS-0904] Round 1 kept: skew 63.2 ps, slew 67.1 ps, setup slack 9.1 ps, hold slack 3.1 ps, ...
    [INFO CTS-0904] Round 2 kept: skew 62.7 ps, slew 67.1 ps, setup slack 9.7 ps, hold slack 1.3 ps, ...

The repair judges rounds by the worst slack of either kind, so it kept both.
The bank's ECO now runs a routed timing repair with the clock settings' hold
margin (8 ps) after the tree repair. One round took hold back to +10.8 ps
with 433 cells, at setup +9.2 ps. The same repair at the top was tried on a
copy of run 36's top and gave nothing (its one round was undone), so the top
keeps its flow.

2. Results
==========

The bank and the top were rebuilt; the strip is that of run 35. The figures
below are from the flow's extraction. No level has a router marker, and every
level passes the stage gate, the scan shift run and the SLVT check (5.51%,
6.10% and 8.33% of cells).

================ ======== ======== ======== ======== ========
Level            WNS ps   Hold ps  WNS ps   Hold ps  Cells
                 run 35   run 35   run 36   run 36   run 36
================ ======== ======== ======== ======== ========
cre_bank         +9.6     +1.3     +9.2     +10.8    80,198
cre_replication  +1.0     +8.1     +1.0     +8.1     60,830
cre_top          +1.5     +8.4     +3.7     +1.2     21,602
================ ======== ======== ======== ======== ========

The bank's whole sign-off run on run 36 ended SIGNOFF OPEN, with the mutant
score as the one open item (``runs/signoff.rst``, section 8). The top's
worst hold in the flow is an ingress input at +1.2 ps.

3. Flat timing
==============

Flat timing of run 36 is given below.

=========== ====== ============ ============ ============
Mode        Corner Setup WNS ps Setup TNS ps Hold WNS ps
=========== ====== ============ ============ ============
func        SS     -33.8        -2749.0      -9.3
func        FF     +136.6       0            -34.3
shift       SS     +436.3       0            -9.3
shift       FF     +619.9       0            -34.3
=========== ====== ============ ============ ============

As on run 35, the misses are the die's ports (egress outputs for setup,
ingress inputs for hold), and every path between levels inside the die
passes (worst setup +9.8 ps, bank 2's status register to the top's feed).
The top's registers are clocked 33 ps (SS) and 23 ps (FF) after the die's
mean (613.0 against 579.9 ps, 371.4 against 348.5 ps).

4. The top at sign-off, and run 37
==================================

The top's whole sign-off run on run 36 failed one check, slack. Hold missed
at FF by 12.9 ps on seven ingress inputs into the ingress queues' fill and
ready registers, where the flow had read +1.2 ps on its own extraction::

    FAIL  slack        37 of 39 items passed, 43 s
            fail hold/func/FF: -0.01288 ns (at least 0), ingress3_data[95] to g_link[3].u_ingress.ready_q$_SDFF_PP0_/D; 7 of 9740 endpoints miss, by 0.02846 ns in all

Sign-off times each corner in a session of its own, so its port budgets
count from the register nearest the FF mean, whose early arrival is
365.1 ps; the flow's session with both corners took a register at 352.8 ps.
The capturing register is clocked 71 ps after that reference at sign-off.
The same registers end paths of nine and ten levels from the ingress valid
inputs with 3.7 to 6.3 ps of setup slack, so a hold cell at their inputs
costs setup. Two tries on copies of run 36's top did not mend it: a hold
margin of 22 ps through every stage of the top left setup at -22.6 ps, and a
routed hold repair at 22 ps after the tree repair was undone by its own
judgement (hold +1.8 ps, setup +0.9 ps).

Run 37 therefore takes the bank's routed hold repair back. The bank and the
top come out cell for cell as on run 35 (79,765 and 22,281 cells), and the
top's sign-off slack check passes on it (``--only slack``: setup +10.6 ps,
hold +5.2 ps, both modes). The bank keeps +1.3 ps of hold in the flow and
+1.2 ps at sign-off. The ingress window of the top stays narrow in every
run, and its margin at sign-off depends on which register sits nearest the
mean.
