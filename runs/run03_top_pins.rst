.. ===========================================================================
.. run03_top_pins.rst : top channels and south pin order
.. ===========================================================================

=====================================
Runs 3 to 9: top channels and pins
=====================================

1. Cause
========

The partitions block M1 to M6 over their whole outline and M7 runs north to
south, so every east-west wire of the top runs in the channels beside the
strip and in the south margin. With the south pins packed at four tracks in
the middle of the edge, the global router found 266 congested edges, 200 of
them on M6 and 45 on M4, nearly all in the south margin near x = 202 um, where
the router could fill only two thirds of what the wires asked for.

2. Fix
======

The channels between the banks and the strip were widened from 8.64 to
10.8 um, the most the y grid allows under the 12 um limit. The south pins are
spread over the whole edge, each under the partition pin that it feeds, with
the clock and test pins in the middle and the top's own pins at the west end.
The reset port rst_n is best at the west end: in the middle its forcing logic
was still placed in the west column and the path to the egress ports grew.

The table below gives the top after each step.

=== ========================================== ======= ======== ========
Run Change                                     WNS ps  TNS ps   Overflow
=== ========================================== ======= ======== ========
2   channels 8.64 um, south pins packed        -261.6  -13914.3 --
3   channels 10.8 um                           -256.9  -12952.9 266
4   south pins under their partition pins      -250.0  -9401.0  0
5   clock, reset and test pins in the middle   -228.2  -8203.7  0
8   as run 5, with run 7's replication views   -283.9  -15652.8 --
9   reset pin at the west end                  -190.1  -7929.7  0
=== ========================================== ======= ======== ========

3. Open
=======

All failing endpoints of run 9 are scan inputs into the partitions and the
reset's forcing paths from rst_n to the egress valid and ingress ready ports.
The forcing path has 360 ps (a maximum delay of 800 ps less the 440 ps output
delay) for about 400 um from the south edge to the east edge.
