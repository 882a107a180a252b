.. ===========================================================================
.. run61_final_port_hold.rst : final drop, hold at the clocked inputs
.. ===========================================================================

==================================================
Run 61: the final drop's clocked inputs, flat hold
==================================================

1. Cause
========

Flat timing of the final drop on sign-off's netlists and parasitics (run
60) missed hold by 16.3 ps at FF, from the ingress data pins into the
pool's landing entries, and by up to 12.2 ps at the egress credit inputs.
The top's own sign-off read +8.0 ps on the same paths. Flat timing counts
the die's ports from the mean clock arrival of every register of the die,
the top's own timing from the mean of the top's registers. In the final
drop's routed top these lay 34.0 ps apart at FF and 43.1 ps at SS, against
10.2 and 11.4 ps in the base revision:

========= ====== =============================================== ==========
Revision  Corner Partitions before the top's mean (ps)           Die's mean
========= ====== =============================================== ==========
base      SS     bank0 18.5, bank1 19.1, bank2 1.8, bank3 12.6,  -11.4
                 strip 9.9
base      FF     bank0 4.4, bank1 16.0, bank2 -2.6, bank3 9.3,   -10.2
                 strip 22.2
final     SS     bank0 34.7, bank1 53.7, bank2 51.6, bank3 33.7, -43.1
                 strip 52.3
final     FF     bank0 22.2, bank1 37.7, bank2 35.6, bank3 30.4, -34.0
                 strip 49.4
========= ====== =============================================== ==========

The clock plan had aligned the final drop's partitions within 12 ps of the
top's mean on placement wires, and the top's mean then grew from 339.6 to
377.7 ps at FF once the tree was routed (base: 325.6 to 342.6 ps). A
clocked input must hold at FF from the earlier reference and meet setup
at SS from the later one. The worst ingress paths had 3 to 47 ps of setup
at SS in the top's own sign-off, and each ps of hold from RVT delay cells
cost about 2 to 3 ps of setup there, so hold repair alone could not close
them.

2. Changes
==========

The final drop's finish stage (``flow/cre_top/eco.tcl``) now makes these
late changes on the routed database, in this order, each with the
extracted wires of the flow:

* A buffer in front of each bank's clock pin, chosen by trial while the
  bank's outputs keep 15 ps of setup at SS. Banks 0, 2 and 3 took a
  BUFx4 each; bank 1's status outputs (28.8 ps) and the strip's egress
  outputs, which flat timing reads at +0.5 ps, allow none. The die's mean
  moved from 34.0 to 26.2 ps before the top's at FF.
* The credit registers' clock buffers of run 59, placed before the hold
  repair instead of after it.
* The 2,103 buffers and delay cells between the clocked inputs and their
  registers made SLVT, in place. A delay cell's delay grows 1.9 times from
  FF to SS in RVT and 1.6 times in SLVT (HB4xp67 at a middle slew and
  load).
* Hold at the clocked inputs and at ``scan_in`` repaired from the die's
  mean at FF, 31.2 ps before the top's mean, with SLVT delay cells.
* Where a clocked input then had under 12 ps of setup at SS, the buffers
  on its path made SLVT one at a time while every hold path through each
  stays met (31 cells).
* A delay cell in front of each register pin that hold repair left behind
  (three).

The base revision's finish stage runs none of these and gave the same DEF
and netlist as run 59.

3. Results
==========

The flow's figures at finish, setup at SS from the top's own reference and
hold at FF from the die's mean, are listed below for each step.

===== ================================================ ======= ======= ========
Trial Change                                           Setup   Hold    Cells
===== ================================================ ======= ======= ========
61A   bank clocks, hold from the die's mean            -4.9    -11.7   28,929
61B   and SLVT input paths, credit clocks before       +5.0    -13.3   29,737
61C   and ``scan_in``, delay cells left behind         +3.2    +1.0    29,753
61D   and SLVT after repair on short setup paths       +5.0    +0.7    29,753
===== ================================================ ======= ======= ========

Flat timing of 61D on the flow's own extraction (``make -f tools/xcheck.mk
flat-timing-routed REV=final``) reads setup +12.7 ps at SS and hold +8.0
ps at FF, in both modes (61C: +10.8 and +8.2 ps; run 59: -16.3 ps of hold
on sign-off's data). Sign-off's timing and clock checks of the top alone
(``--only timing,clocks``) pass on 61D, with setup +4.2 ps and hold +8.1
ps; 61C had read -3.8 ps of setup at SS on ``ingress2_data[17]``, where the
flow read +3.2 ps. The routed top has 0 markers.

The whole sign-off run of 61D (run 62, ``runs/signoff.rst``, section 15)
reads setup +4.2 ps at SS and hold +8.1 ps at FF, and flat timing on its
netlists and parasitics (``make checks REV=final CHECKS_FLAT_DATA=final``)
reads, against run 60:

===== ============= ============= ============= =====================
Run   func SS setup func FF hold  shift FF hold Worst hold at
===== ============= ============= ============= =====================
60    +0.5          -16.3         -16.3         ``ingress2_data[37]``
62    +12.8         +6.7          +6.7          ``ingress3_data[57]``
===== ============= ============= ============= =====================

The top's SLVT share rose from 8.47% to 15.28% (``make check-slvt
REV=final``), and its power on the workload run from 545.1 to 545.6 mW.
Bank 1 and the strip stay 38 to 54 ps before the top's mean; the hold at
the clocked inputs rests on the repair from the die's mean, which the
flow takes from the partitions' latency files.

4. Partition streams
====================

Writing the top's stream (``make pnr-cre_top-gds``) wrote the four
partition streams again as well, since the stream rule goes by file dates
and every file of a fresh checkout is newer than the streams. A stream
carries its write time, so their bytes changed, and the base top's first
sign-off run on this commit failed its check of levels::

    FAIL  levels       0 of 2 items passed, 0 s
            fail cre_bank: no run of its own has judged this GDS; see 'signoff help levels'

Each stream holds one write time in every structure. Setting it in turn to
each second near the partitions' layout runs and comparing the file's
SHA-256 sum with the one that the partition's sign-off report records
found the times (2026-12-25, 15:14:28 to 15:44:24), and the four streams
now equal, byte for byte, those that their runs judged. The stream rule
still goes by dates and writes the time of the run.
