.. ===========================================================================
.. run52_final_picker.rst : final drop rebuilt with the picker's turn fix
.. ===========================================================================

=============================================
Run 52: final drop with the picker's turn fix
=============================================

1. Cause
========

The final drop's bank picker lost class 0's turn when a class 0 pick waited
for a job entry. The turn counter moved with every take, and a registered
class 0 pick counted as the turn whether or not it was taken, so the next
pick went to class 1 and its take moved the counter past seven. Run
``final_entries`` of the testbench, with about six job entries free, read a
pick class ratio of 11.000 against the seven to one of the interface
datasheet, section 9.

2. Fix
======

The counter now holds the priority takes since the last normal take and
stays at seven until a normal pick is taken. A normal pick that is not
taken leaves the turn open, and the take of the current cycle is counted
when the next pick is chosen (``rtl/bank/cre_bank_sched.v``, class choice).
The base revision has one class, and its synthesized netlists of the bank
and the top are the same byte for byte as before.

The final drop's bank was synthesized again (proved equal to its RTL) and
laid out in the frozen floorplan, and the top was rebuilt on its new views.
The strip is run 51's.

3. Results
==========

The testbench figures below come from the simulator (``make bench-final-one``).

=============================== ============ ============
Figure                          Before       Run 52 RTL
=============================== ============ ============
``final_entries`` pick ratio    11.000       7.000
``final`` pick ratio            7.000        7.000
``final`` link class ratio      7.021        7.013
=============================== ============ ============

The layout figures are listed below, at SS for setup and FF for hold. The
top's slack is taken against its own port margins.

========== ===== ========== ========= ======= ===========
Level      Run   Setup ps   Hold ps   Markers Area um2
========== ===== ========== ========= ======= ===========
bank       47    +16.8      +12.1     0       12556.7
bank       52    +10.5      +8.2      0       12495.0
top        51    +0.5       +4.2      0       2810.1
top        52    -1.4       +6.9      0       2878.0
========== ===== ========== ========= ======= ===========

The top's worst path is ``u_replication/egress2_valid`` to its port, 1.4 ps
short of the top's own 35 ps margin at the outputs. The stage gate, which
judges the constraints without that margin, passes at every level. The
bank's mean register latency rose by 15.5 ps at SS (326.2 against 310.7 ps),
and the clock plan left the partitions within 6.6 ps of the top's mean at
SS and 10.1 ps at FF.

Flat timing of the finished layouts (``make flat-timing-routed REV=final``):

========== ===== =============== =============== =============== ===============
Revision   Run   func SS setup   func FF hold    shift SS setup  shift FF hold
========== ===== =============== =============== =============== ===============
final      51    +8.6            +5.4            +451.2          +5.4
final      52    +9.2            +8.2            +455.7          +8.2
========== ===== =============== =============== =============== ===============

The floorplan of each level equals the base's (``make check-same-floorplan``).

4. Run 53: ECO at the top
=========================

The whole sign-off run of the final top on run 52 missed setup at SS by
0.97 ps at one endpoint (``ingress0_data[47]`` to link 0's ``ready_q``),
which the flow's extraction read at +1.6 ps. The path carried three delay
cells from the port hold repair (an HB2xp67, an HB1xp67 and a BUFx2), and
the endpoint's hold at FF was +22.3 ps at sign-off. The top's finish stage
now steps the largest delay cell of each register path under 4 ps of setup
down one size in place, keeps the step only where hold at FF stays over the
8 ps hold margin, and routes the changed nets (``flow/cre_top/eco.tcl``).

In run 53 the HB2xp67 of that path became an HB1xp67, with no router marker
and no wiring fault. The path reads +13.9 ps in the flow (worst paths
elsewhere are unchanged) and the least hold through the cell +15.7 ps.
Flat timing reads +11.8 ps of setup at SS and +8.2 ps of hold at FF
(run 52: +9.2 and +8.2). The layout netlist is equal to the RTL, the stage
gate passes and the floorplan equals the base's. The base top's worst
register path is 4.85 ps in the flow, so the step leaves it as it was.

5. Not checked
==============

The sign-off runs of the final drop on run 52 are listed in
``runs/signoff.rst``.
