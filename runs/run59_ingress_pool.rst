.. ===========================================================================
.. run59_ingress_pool.rst : the top of both revisions on the ingress pool
.. ===========================================================================

============================================
Run 59: the top on the ingress word pool
============================================

1. Changes
==========

Commit a3690ce replaces the ingress queues of two words per link and bank
with a pool of 16 entries per link shared by its banks, behind a head
register per bank (specification, section 3.1). Run 56's trial pool took
its control from the ingress pins through 9 to 14 levels and missed setup
by 208 ps. Here a word lands in both free candidates chosen ahead of it,
and its kind and bank are registered beside it, so the pins reach only
flip-flop inputs and the list, use and ready logic runs from registers.
The top holds 4,119 ``clk`` flip-flops (3,310 before), within the 4,200
that its 14 core chains of 300 can take.

The workload run's uniform load (four saturated links, uniform groups)
reads, in the simulator on commit 741f9d9 (``make`` targets of each run),
the lowest bank's notifications per cycle below. The commit message of
a3690ce gives 0.963 for the final drop at 8 lanes, which an earlier form of
the RTL read, whose ready followed the word's kind at the pins.

========= ======= ======= =======
Revision  8 lanes 4 lanes 2 lanes
========= ======= ======= =======
base      0.957   0.957   0.964
final     0.953   0.954   0.952
========= ======= ======= =======

The bank and the strip are unchanged and keep their layouts of run 57.
Only the top of each revision was laid out again (``make pnr-cre_top``).

2. Clock plan and tree
======================

With the pool, the base top's tree of BUFx4, BUFx8 and BUFx12f put the
top's registers 50 to 53 ps after the strip's at SS, and the one buffer in
front of the strip left it +16.4 ps early at FF, over the plan's 15 ps
limit. Both revisions' tops now build their trees from BUFx8 and BUFx12f,
and each later buffer in front of a partition is picked by trial from a
list, as the first one is (commit d9a2927). A BUFx6f after the first
BUFx2 then brought the strip to -14.0 and +7.5 ps.

A trial at a placement density of 0.60 left the strip +19.0 ps early at SS
and +31.3 ps at FF before the plan, an offset larger at FF than at SS,
which no buffer mends, and the plan stopped at -17.4 ps. The density stays
at 0.70.

3. Routing
==========

The first base top reached global route at -4.0 ps with three gcell edges
over capacity, and its detailed route then cycled between 5 and 366
markers for 25 minutes at the corner of bank 2 and the strip where the
channel meets the west column (x 14 to 21 um, y 158 to 162 um). The cells
there stood at 77% of the area. It was stopped. A soft placement blockage
3.456 um wide and 4.32 um beyond each channel now keeps cells off the two
channel entrances. The next base run reached global route at +8.7 ps with
no edge over capacity and routed without a marker.

4. Results
==========

The flow's figures, setup at SS and hold at FF against the top's own port
margins, are listed below.

=============== ============ ============ ============ =========== =======
Revision        Global route Detailed     Finish       Cells       Markers
=============== ============ ============ ============ =========== =======
base            +8.7 / +8.0  +1.1 / +8.3  +4.2 / +8.3  25,877      0
final           -0.7 / -8.0  +0.2 / +8.4  +4.8 / +8.4  28,620      0
=============== ============ ============ ============ =========== =======

The worst paths at finish are the strip's egress outputs in both
revisions, three levels from the strip's pins. The clock plan ended within
5.6 ps at SS and 13.2 ps at FF in the base revision, and within 8.7 and
11.7 ps in the final drop. ``make check-same-floorplan``, ``make
check-scan`` (330 chains of at most 294 flip-flops, every one shifts) and
``make check-slvt`` (top 8.47%) pass. The top's layout picture is
``runs/cre_top_final.png``.

5. Late changes
===============

The base top's first whole sign-off run on this layout failed two items
and was stopped: ``presetn`` drove an AND2 of the reset path with no
buffer between, since timing repair had rebuffered its net, and shift-mode
hold from ``scan_in[6]`` to the APB chain's first flop missed by 10.1 ps
at FF, a path that the flow's functional hold repair does not see. The
top's late changes (``flow/cre_top/eco.tcl``, commit 5ed32f7) now give an
input port's gate loads a buffer of their own and put an HB3xp67 in front
of that chain head's scan input, routed incrementally. Both tops then
ended with 0 markers and the figures of section 4, and sign-off's slack
and electrical checks passed on them: setup +18.0 ps and hold +8.0 ps in
the base revision, +3.7 ps and +8.0 ps in the final drop.

The final top's first whole sign-off run then failed its port register
window: the 40 egress credit registers at the east edge hang on two clock
leaves of their own and were clocked 44.9 ps before the mean of the port
registers at SS, against 40 ps. In the final drop only, a buffer now goes
in front of their clock pins on each leaf (commit 910adb2). A BUFx2 mended
the window but took their clock slew at TT to 61.8 ps, over 60 ps, in
sign-off's clock check; the buffer is a BUFx4. The final top keeps +4.8 ps
of setup and +8.4 ps of hold at finish, with 0 markers.
