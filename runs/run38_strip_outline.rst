.. ===========================================================================
.. run38_strip_outline.rst : replication strip at the 54.0 um outline
.. ===========================================================================

=================================================
Run 38: replication strip at the 54.0 um outline
=================================================

1. Cause
========

The specification's 51% base utilization gives the strip an outline of
383.616 x 54.0 um (20,716 um2), against the 71.28 um of the present layout.
The height was floored by the 688 egress pins on one M4 edge at two tracks
apart. With the pins shared between M4 and M6 (both horizontal, two tracks
apart on each, M6 pins only on tracks at least two tracks clear of the
supply straps) the east edge offers 780 free tracks at 54.0 um, and a
floorplan run placed every pin with none on a strap. The pins were
therefore no longer the limit, and each attempt below was judged at global
route, as the strip is wire-bound.

The eight queue memories (8.36 x 33.6 um) sit in one row at mid height and
block M1 to M4 over 62% of a 54.0 um strip. The lane copies from the west
banks (two banks, eight lanes, 64 bits each), the queue writes, and the
egress words from the drains (688 bits) all pass that row through two bands
of 10.2 um, against 18.8 um at 71.28 um. Every attempt found its worst
congestion at the west end of the queue row.

2. Attempts
===========

Each attempt ran the base netlist from floorplan to global route in a trial
folder, with the flow of this commit otherwise unchanged. The figures are
the global router's final report of the share of the die asking for more
than detailed routing can fill, its peak, and the flow's slack at global
route.

=========================== ====== ====== ====== ======== ======= ======
Attempt                     Height Over   Peak   WNS ps   Hold ps Util
=========================== ====== ====== ====== ======== ======= ======
Run 37 (present layout)     71.28  16%    139%   -18.1    +7.4    48.3%
A, present plan             54.0   46%    285%   -174.2   -50.8   64.9%
B, queue row centred        54.0   41%    412%   -226.0   +4.6    63.6%
between the lane pins
C, M5 and M6 straps at      54.0   36%    244%   -164.9   -12.1   65.8%
5.4 um (twice the pitch)
D, as C, with each lane's   54.0   56%    400%   -487.5   -443.8  64.0%
arbiter, drain and credits
in a region at its queue
(clock tree stage)
E, present plan             58.32  34%    222%   -125.3   +1.0    60.8%
F, present plan             62.64  25%    180%   -69.6    +8.5    54.6%
=========================== ====== ====== ====== ======== ======= ======

Attempt B moved the memories out of the east bank's lane pin rows, but the
narrower gaps (5.4 um) left the drains no room, and the lane copies of both
banks then crossed the row. Attempt C gave back about a third of the M6
tracks that the straps take; it helped (46% to 36%) but not by enough.
Attempt D placed each lane's arbiter beside its queue, which moved the
congestion into the regions and broke timing at placement (WNS -191.8 ps
against +37.2 ps for C). Attempt D was stopped at its clock tree.

3. Result
=========

No attempt came near a routable strip at 54.0 um: the least congested
left 36% of the die over what detailed routing can fill, where run 37 closes
at 16%. Even 62.64 um left 25%. The strip keeps its outline of 383.616 x
71.28 um, the only one in which the base revision is known to close, and
the top keeps its 411.264 x 406.62 um die. Both outline goals stand in the
open items (cre_replication 27,344 um2 against 20,716, cre_top 167,228 um2
against 160,122). A strip that meets 54.0 um needs a different placement of
the queue memories with respect to the lane pins (for example memories
split between the strip's ends), which moves pins of the banks and the top.

4. Not checked
==============

Heights between 62.64 and 71.28 um were not tried, and no attempt was
routed in detail. The final drop was not placed at any of these heights.
The pin plan of M4 and M6 was not taken into the layout, since the strip
keeps 71.28 um, where M4 alone serves.
