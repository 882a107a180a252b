.. ===========================================================================
.. run57_mends.rst : both revisions laid out on the mended RTL
.. ===========================================================================

===================================================
Run 57: both revisions on the mended bank and top
===================================================

1. Changes
==========

Commit 53ecb13 mends three faults of the RTL. At the top, a core reset no
longer rewrites the register bridge's answer under an acknowledge already
sent, and a table write that has reached its bank completes without the
error. In the bank, a pick that is not taken is held until it is, the last
class-0 job entry is kept from descriptors while a class-0 group is ready
(final drop), and finished barrier jobs report in turn. The bank and the top
change in both revisions. The strip's RTL is unchanged, and its layouts came
out cell for cell as runs 46 and 51.

Every level was laid out again with ``make layout REV=base`` and ``make
layout REV=final``, in the frozen floorplan of both revisions.

2. Clock plan
=============

The base top first stopped in its clock plan, as run 54 did:

.. code-block:: text

   clock plan: before   slow  ... partitions u_bank0 +17.7 u_bank1 +18.9 u_bank2 +17.3 u_bank3 +23.3 u_replication +34.4
   clock plan: before   fast  ... partitions u_bank0 -0.1 u_bank1 +7.8 u_bank2 +3.3 u_bank3 +6.3 u_replication +30.1
   clock plan: after    fast  ... partitions u_bank0 -15.5 u_bank1 -6.4 u_bank2 -11.8 u_bank3 -9.3 u_replication +10.8
   Error: cts.tcl, 127 clock plan: u_bank0 is -15.5 ps off the top's mean at fast

The banks were early at SS and on time at FF, and the plan's fixed first
buffer (BUFx4) added 27 ps at SS and 15 ps at FF. The plan now tries each
cell of a list in front of a partition's pin and keeps the one that leaves
the smaller of the larger offsets (``flow/clock_plan.tcl``, commit b4a132e).
With BUFx12f at the banks and BUFx4 at the strip, the base top ended within
9.2 ps at both corners.

3. Final drop's tree
====================

The final top's tree came out with a trunk of BUFx4 cells on long wires:
register latencies of 375 to 770 ps, against 269 to 671 ps when the release
(commit 14aa7b0) was rebuilt the same day. The ingress queues' branches were
then clocked 105 ps before the top's mean at SS and 59 ps after it at FF,
so their input paths needed hold buffers at FF and missed setup at SS by
113 ps at finish. Built from BUFx8 and BUFx12f only, the final top's tree
spans 197 to 562 ps. The base revision keeps the three cells: with the two
strong ones alone its top ended at -22.4 ps.

4. Results
==========

The flow's figures at the end of each level are listed below, setup at SS
and hold at FF, the top's against its own port margins.

=============== ======== ========= ========= ======== ============
Level           Revision Setup ps  Hold ps   Markers  Area um2
=============== ======== ========= ========= ======== ============
cre_bank        base     +7.2      +10.4     0        11316.0
cre_replication base     +1.0      +11.1     0        10638.3
cre_top         base     +4.1      +10.0     0        2863.7
cre_bank        final    +4.0      +11.3     0        12508.6
cre_replication final    +4.4      +10.4     0        11570.0
cre_top         final    -9.7      +2.3      0        2892.7
=============== ======== ========= ========= ======== ============

The final top misses by 9.7 ps on one ingress queue's fill bit (9 levels
from ``ingress3_valid``, through a full adder and two hold cells), and by
1.8 ps on two queue clock gates, whose clock comes 173 ps before the top's
mean. A scripted ECO that put a BUFx2 in front of those three clock pins
gained 22 to 28 ps at each in placement estimates, but its routing left 42
router markers and 6 wiring faults, and the top at -10.5 ps, so it was not
kept.

5. Not done
===========

The final top's last setup paths are not closed, and flat timing was not
run on run 57's layouts before the sign-off runs.
