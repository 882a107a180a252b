.. ===========================================================================
.. run47_final_trial.rst : first layout of the final drop, run 47
.. ===========================================================================

==============================================
Run 47: first layout of the final drop
==============================================

1. Purpose
==========

The final drop (``make layout REV=final``) was laid out once in the base
revision's floorplan, from the flow of commit 7f1bcf4 and the final drop's
netlists after the area change of design review S7, to see whether it
closes there before its own sign-off work begins. No setting was changed
for it.

2. Results
==========

Every level routed without a router marker and was streamed to GDS. The
flow's figures are given below, with run 46 of the base for comparison.

=============== ======== ======== ======== ======== =========== ===========
Level           WNS ps   Hold ps  WNS ps   Hold ps  Util. %     Cells
                base     base     final    final    final       final
=============== ======== ======== ======== ======== =========== ===========
cre_bank        +9.2     +10.8    +16.8    +12.1    68.8        90,803
cre_replication +1.0     +11.1    +4.4     +10.4    51.8        68,193
cre_top         -3.2     +8.3     -11.8    +5.4     86.9        21,494
=============== ======== ======== ======== ======== =========== ===========

The top's figures are taken against its own margins at the die's ports
(35 ps at the outputs), so its -11.8 ps at ``egress2_valid`` is +23.2 ps
against the budget. The strip's path from the lane buffers to the port
queue memories, which the final drop now takes in one cycle, closed.
The clock plan left every partition within 9.2 ps of the top's register
mean at SS and 7.0 ps at FF.

Flat timing of run 47 (``make flat-timing-routed FLAT_PLACED_REV=final``)
passes hold in both modes (+19.3 ps at SS, +9.1 ps at FF) and setup in
shift mode, and misses setup in func mode at SS by 6.4 ps at four ingress
inputs (``ingress1_valid`` to a queue's fill count, the worst), the same
narrow window between setup at SS and hold at FF that runs 40 to 46 met in
the base.

3. Not checked
==============

No sign-off run, no own check other than flat timing, and no equivalence
check was made on run 47.
