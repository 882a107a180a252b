.. ===========================================================================
.. run35_port_clocks.rst : port register clocks of the strip, run 35
.. ===========================================================================

========================================
Run 35: port register clocks of the strip
========================================

1. Starting point
=================

The replication's whole sign-off run on layout run 34 failed one clock item:
the port-register skew at SS, where one lane input register
(``g_lane[6].g_bank[0].u_buffer.slot_data[150]``) was clocked 52.6 ps after
the mean arrival of every register, against 40. Every other port register
was within 29 ps.

Run 35 rebuilt every level from the committed flow on a new machine. The
bank and the strip up to detailed routing came out cell for cell as in run
34 (79,765 and 60,831 cells, the same slacks).

2. Cause
========

The register is the only one of six slot bits behind a clock gate inferred
by synthesis (``clockgate$_1460``) that placement put 113 um west of the
other five, near the logic that reads it. The gate itself sits behind the
slot gate of the lane buffer (``u_slot_gate``). On the placement estimate
the tree builder had balanced the branch (every port register within
+7.5 ps of the mean at SS), but once routed it came out as three buffers in
a row for one register, 49.9 ps after the mean on the flow's extraction::

    clockgate$_1460/GCLK -> clkbuf_0__018895_ (BUFx8, 235.7 um)
      -> clkbuf_2_0__f__018895_ (BUFx8, 205.1 um, drives one buffer)
      -> clkbuf_leaf_0__018895_ (BUFx8, 200.6 um)
      -> slot_data[150] (156.8 um)

The routed repair of the tree (``repair_clock_tree -max_skew``) could not
take it: its skew counts the clock gates too (116 ps), and its one round was
undone for a hold miss of 2.2 ps.

3. Fix
======

The strip's routed ECO (``flow/cre_replication/eco.tcl`` with the procedures
of ``flow/port_clocks.tcl``) measures every register on a port path against
the mean clock arrival of every register at each corner of the session, as
the sign-off check does, and for each that is more than 30 ps late removes
the nearest buffer on its clock path that drives one clock buffer alone.
The changed nets are then routed again. On run 35 it removed
``clkbuf_2_0__f__018895_`` in one round::

    port clocks: slow mean 377.8, latest port register +49.9
    port clocks: fast mean 211.4, latest port register +27.5
    port clocks: round 1, 1 late registers, buffers removed: clkbuf_2_0__f__018895_
    port clocks: slow mean 377.8, latest port register +29.0
    port clocks: fast mean 211.4, latest port register +20.9

4. Results
==========

The finished layouts at the slow corner for setup and the fast corner for
hold, on the flow's extraction, are given below. No level has a router
marker, and every level passes the stage gate.

================ ======== ======== ======== ======== ========
Level            WNS ps   Hold ps  WNS ps   Hold ps  Cells
                 run 34   run 34   run 35   run 35   run 35
================ ======== ======== ======== ======== ========
cre_bank         +9.6     +1.3     +9.6     +1.3     79,765
cre_replication  +1.0     +8.1     +1.0     +8.1     60,830
cre_top          +0.6     +1.7     +1.5     +8.4     22,281
================ ======== ======== ======== ======== ========

The strip's sign-off clock check (``--only clocks``) then passed all ten
items. The top was rebuilt on the strip's new views. It holds 758 cells
more than on run 34, and 6,578 of its cells are hold buffers.

5. Flat timing
==============

Flat timing of run 35 (``make -f tools/xcheck.mk flat-timing-routed``) is
given below.

=========== ====== ============ ============ ============
Mode        Corner Setup WNS ps Setup TNS ps Hold WNS ps
=========== ====== ============ ============ ============
func        SS     -51.5        -14507.9     -33.0
func        FF     +124.7       0            -21.9
shift       SS     +397.5       0            -33.0
shift       FF     +606.9       0            -21.9
=========== ====== ============ ============ ============

The paths between levels inside the die pass (worst +3.2 ps, bank 0's
status register to the top's feed). The misses are the die's own ports: the
strip's egress outputs for setup and the ingress inputs for hold. Their
cause was read from the flat session, by the mean clock arrival of each
level's registers (core clock and APB clock together, so the top's mean is a
little low):

============== ========== ==========
Registers      SS ps      FF ps
============== ========== ==========
top            630.9      374.7
banks          585 to 606 349 to 367
strip          572.3      335.6
whole die      591.8      354.1
============== ========== ==========

Sign-off at the top counts port budgets from the mean of the top's own
registers, since the partitions are hardened blocks there, and the top's
registers are clocked about 40 ps (SS) and 20 ps (FF) after the die's mean.
The top's hold repair therefore pads the egress outputs against a late
reference (about 190 ps of hold cells on ``egress3_data[39]``), and flat
timing, which counts from the die's mean, reads that padding as a setup
miss. The same offset gives the hold misses at the ingress inputs. The top's
late registers also carry the partitions' paths into the top (the worst
has +3.2 ps), so aligning the trees needs a new split of the budgets between
the levels. That is not done.
