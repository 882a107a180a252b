.. ===========================================================================
.. run48_top_repair_margin.rst : top repair margin, runs 48 to 51
.. ===========================================================================

=================================================
Runs 48 to 51: setup margin at the top before routing
=================================================

1. Cause
========

In run 47 the final drop's top met its ingress input budgets at global
route with nothing in hand, since repair after the tree and at global route
stopped at zero slack, and routing then took 2 to 7 ps from those paths:
-2.2 ps at the top's own timing and -6.4 ps in flat timing at SS. Hold
repair at the same stages could also take setup down to zero.

2. Fix
======

The top repairs setup to 10 ps (its routed margin) after the tree and at
global route, and hold repair there may not take setup below it
(``early_setup_margin`` in ``flow/cre_top/clock.tcl``; 0 at the
partitions). Trials from the placed top showed 20 ps to be worse at both
revisions (-13.0 and -29.0 ps at the top), and a margin in setup repair
without the hold guard worse for the final drop (-1.5 ps at the ingress
queues). The partitions were rebuilt cell for cell.

3. Results
==========

Flat timing of the finished layouts (``make flat-timing-routed``) is listed
below.

========== ===== =============== =============== =============== ===============
Revision   Run   func SS setup   func FF hold    shift SS setup  shift FF hold
========== ===== =============== =============== =============== ===============
base       46    +7.1            +8.6            +434.2          +1.6
base       48    +12.0           +5.2            +441.7          +3.0
final      47    -6.4            +9.1            +439.4          +9.1
final      48    +2.5            +8.0            +441.8          +8.0
final      51    +8.6            +5.4            +451.2          +5.4
========== ===== =============== =============== =============== ===============

Run 49 added case values on the final drop's reserved egress bits to the
top's layout constraints. Placement moved enough that the top's tree came
out 58 ps shorter (557.7 against 615.2 ps at SS), and the clock plan
stopped with ``u_bank0`` 17.8 ps off the top's mean at FF. A first plan
buffer of the smaller size gave 15.6 ps and missed flat timing by 51.8 ps,
and was taken back. The case values now stand in a file that sign-off
alone reads, and run 50 rebuilt run 48's tops bit for bit.

Run 51 put a buffer back on the strip's input ``bank1_lane_valid[1]``,
whose port buffer routed repair had removed in the final drop (sign-off's
electrical check). The final top, rebuilt on the strip's new views, came
out at +0.5 ps against its own margins (the egress outputs, +35.5 ps against
the budget) and +4.2 ps of hold at FF.

4. Not checked
==============

The sign-off runs of runs 48 and 51 are listed in ``runs/signoff.rst``.
Run 51's top has no whole sign-off run.
