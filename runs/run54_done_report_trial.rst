.. ===========================================================================
.. run54_done_report_trial.rst : layout trial of the job report in turn
.. ===========================================================================

========================================
Run 54: job reports in turn, layout trial
========================================

The final drop fails its final run at 4 and 2 copy lanes. One cause lies in
the job table of both revisions: finished barrier jobs report to the
scheduler one a cycle, lowest entry first, so a higher entry can wait for as
long as lower entries finish in every cycle. At 4 lanes entries 8 to 10 of
bank 0 waited 1,726 to 1,736 cycles (``doc/verification.rst``, section 2.5).

The trial reports finished entries in turn, from the entry after the last one
reported, with one 16-bit register of the entries above it. It was built in
a scratch clone of commit a38ab79 by ``make layout REV=base`` and ``make
layout REV=final``, and it is not committed.

1. Synthesis
============

The replication's and the top's netlists of both revisions are the same byte
for byte as before, since the banks are black boxes at the top. The bank
netlists of both revisions change, with 16 flip-flops and 3 clock gates more.
Every run at 8 lanes passed in both revisions with the change, and the
longest report wait fell to 8 cycles at 4 lanes and 12 at 2.

2. Layout
=========

The flow's own figures at the end of each level are listed below, with those
of the release layouts (runs 46, 52 and 53) beside them. Slack is at SS and
hold at FF, in ps.

=============== ======== ====================== ======================
Level           Revision Run 54: setup, hold    Release: setup, hold
=============== ======== ====================== ======================
cre_bank        base     +17.4, +10.4           +9.2, +10.8
cre_replication base     +1.0, +11.1            +1.0, +11.1
cre_top         base     stopped in the tree    +9.2, +7.6 (sign-off)
cre_bank        final    +0.2, +10.5            +10.5, +8.2
cre_top         final    +1.3, +4.8             -1.4, +6.9 (before ECO)
=============== ======== ====================== ======================

The base top stopped in its clock plan:

.. code-block:: text

   clock plan: after    slow  top mean  525.6 ps, die mean +18.0, partitions u_bank0 -15.8 ...
   Error: cts.tcl, 127 clock plan: u_bank0 is -15.8 ps off the top's mean at slow

The banks' mean register latency rose by 3 ps (288.0 to 291.0 ps at SS with
an ideal clock pin), and the tree builder made a different tree for the
top's own registers: 404 buffers in place of 468, and a top mean of 525.6 ps
in place of 605.5 ps. The partitions then came 10 to 16 ps late, which the
plan cannot mend, since it only delays partition clock pins. The final drop
went through, with 4.8 ps of hold at the top against the flow's 8 ps
margin and 0.2 ps of setup in the bank.

3. Outcome
==========

The change is left out of this release, since closing it needs a new clock
plan for the top that can also delay its own registers, and new sign-off
runs of every bank and top. The fault stays listed in the README and in the
integration notes. Flat timing, equivalence and sign-off were not run on
this trial.
