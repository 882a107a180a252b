.. ===========================================================================
.. run56_ingress_pool.rst : trials of a shared ingress pool at the top
.. ===========================================================================

========================================
Run 56: shared ingress pool, top trials
========================================

1. Cause
========

Each ingress link decodes its words into a two-entry queue for each bank,
and its registered ready is set only while all four queues have room, since
the bank of the next word is not known. A bank that stalls therefore stops
the link for the other three banks. With four saturated links and uniform
groups the bench's uniform phase reads 0.754 notifications per cycle at the
lowest bank (``signoff run signoff/cre_top.toml --only bench`` on commit
a405528), against the bar of 0.95. With each link sending to the banks in
turn every bank takes 1.000.

Every bank is then loaded at exactly one word per cycle, so a bank keeps
busy only while the links hold words for it. A model of the distributor
(four links, round-robin per bank, registered ready; a short script, not
kept) gives the lowest bank
over 10,000 cycles the rates below. Queues per link and bank need about
eight entries each, a pool shared by the banks of a link about 16.

=========================================== ========= ===================
Buffer per link                             Entries   Lowest bank (model)
=========================================== ========= ===================
two-entry queue per bank (built)            8         0.768
pool shared by the banks                    11        0.942
pool shared by the banks                    20        0.962
head register per bank and a shared pool    4 + 16    0.957
=========================================== ========= ===================

The model's figures are means over six random seeds.

2. Limits
=========

The top's 15 scan chains of at most 300 flip-flops are fixed by the frozen
``scan_in`` and ``scan_out`` ports, and the top holds 3,310 ``clk``
flip-flops, so about 890 more fit. The pool therefore keeps 13 bits of a
notification (round, epoch and group bits 9:2) in 13 of its 16 entries, and
whole words in 3. That RTL took the top's ``clk`` flip-flops to 4,069.

3. Layout trials
================

Each trial rebuilt the base top alone on the base partitions of layout run
57 with the RTL described, A to C with the release's clock plan and D with
run 57's. None of these RTL versions is committed.

===== ============================================== ============ ============
Trial RTL and floorplan                              Global route Finish
===== ============================================== ============ ============
A     pool of 11 entries, present outline            -133.4 ps    not run
B     pool of 20 entries (6 whole, 14 notification)  -134.4 ps    not run
C     heads and a pool of 16, present outline        -129.3 ps    -207.8 ps
D     as C, west column 27.648 um (6.9 um wider)     -31.8 ps     -42.3 ps
===== ============================================== ============ ============

In A to C the ingress pins reach the pool's control registers (list heads
and tails, used bits) through 9 to 14 levels, behind hold buffers that the
pins' other loads ask for, and the west column is short of routing tracks
(``EST-0332``: every signal layer closed in places). The top's standard
cells grew from 1,821 to 2,631 um2 at the floorplan (C). In D the ingress paths
close and the worst paths are the strip's egress outputs, 42.3 ps short,
with the strip 7.6 ps late at SS after the clock plan. The bench's uniform
phase read 0.953 on C's RTL (``make bench-workload``).

4. Outcome
==========

The pool fits the scan chains but not the top's present outline: closing it
needs a wider west column, which changes the die of both revisions, already
over its area goal, and the views handed over. The distributor stays as it
is in this release, and the uniform phase is a listed miss in
``signoff/pending`` and the README.
