.. ===========================================================================
.. run39_clock_plan.rst : clock plan of the die, runs 39 to 46
.. ===========================================================================

=========================================
Runs 39 to 46: clock plan of the die
=========================================

1. Cause
========

Flat timing of run 37 missed at the die's own ports: setup -51.5 ps at the
strip's egress outputs, hold -33.0 ps (SS) and -21.9 ps (FF) at the ingress
inputs. The top's tree builder balances the top's registers against the
latest register of each partition (the views' max_clock_tree_path), so the
top's registers came after the partitions' register means. Measured at the
top's clock tree stage, before any change::

    clock plan: before   slow  top mean  605.5 ps, die mean -36.8, partitions u_bank0 +28.3 u_bank1 +31.9 u_bank2 +36.4 u_bank3 +28.7 u_replication +59.6
    clock plan: before   fast  top mean  365.6 ps, die mean -21.4, partitions u_bank0 +7.5 u_bank1 +22.9 u_bank2 +14.9 u_bank3 +13.7 u_replication +44.2

The top's sign-off counts its port budgets from its own late registers,
while flat timing counts them from the mean of every register of the die.

2. Fixes
========

Each run kept the fixes of the one before.

Run 39. Each partition's views session writes the mean clock latency of
its registers, and the top's clock tree stage delays each partition's clock
pin by buffers until its register mean meets the top's. The bank's and the
strip's routed ECOs repair hold back to the flow's margin after the routed
tree repair, which had taken the bank's hold to +1.3 ps (the strip aims
at 11 ps, since its sign-off read 3.2 ps under the flow on run 37).

Run 40. The clock plan was worked through before this run, and four
faults were found and mended. The latency was taken with an ideal clock at
the pin, 12 ps short of the latency behind a BUFx2 (now measured at pin
slews of 0 to 120 ps and read at the pin's own slew). The die's register
mean was not reported (now weighed and reported). The stopping rule could
step past its aim (a buffer is now added only where it lowers the larger of
the two corners' offsets, and taken out where it did not, with a BUFx4 at
the pin and BUFx2 cells in front). The remaining offset had no budget (the
top's routed repair now keeps 10 ps of setup, and the specification takes
the offset out of the top's route share). The stages of routing now also
rerun when the clock settings change.

Run 41. The top's routed tree repair took its hold from +8.1 to +3.9 ps at
FF, at the ingress queues, whose gated clocks come about 60 ps after the
die's mean. The top's ECO now repairs hold back after it, as the
partitions' do.

Run 42. Flat timing still missed hold at the ingress queues by 6 to 8 ps
while the top alone had +10 ps. Flat timing takes the port budgets from a
register near the die's mean (a bank register at SS, a strip register at
FF), which shares only the root of the tree with the top's ingress
registers, so the derates leave those paths less room than against the
top's own reference. The top now repairs hold at its clocked inputs against
an arrival 20 ps earlier than the constraints give. Flat hold then passed,
but the hold cells took flat setup at the ingress queues to -19.5 ps.

Run 43. With a margin of 9 ps the top's routed tree repair took its setup
from +5.5 to -18.4 ps, and the following repair could not win it back.

Runs 44 and 45 were made at the top alone in a trial folder, from run 43's
placement. The top no longer repairs its routed tree (its clock slew at the
registers was 27 ps at sign-off, against 60), and the input hold margin is
5 ps. Flat hold and the ingress queues then passed, and the only misses were
the ingress ready outputs, by 12.0 ps (run 44). Each passes through a hold
cell that the hold repair put on its register's output for the paths into
the gated queues, and then an inverter that drives twelve loads. Repairing
the clocked outputs against an output delay 15 ps longer than the budget
left them at -17.0 ps (run 45), so the difference between the top alone and
flat timing is about 32 ps on those paths.

Run 46. The clocked outputs are repaired against an output delay 35 ps
longer than the budget. Run at the top alone in the trial folder first, and
then from the committed flow at every level.

3. Results
==========

The offsets after the clock plan, run 40 onwards::

    clock plan: after    slow  top mean  605.5 ps, die mean -1.6, partitions u_bank0 +2.5 u_bank1 +7.6 u_bank2 -6.8 u_bank3 +3.4 u_replication +1.6
    clock plan: after    fast  top mean  365.6 ps, die mean -2.3, partitions u_bank0 -6.6 u_bank1 +8.7 u_bank2 -8.7 u_bank3 +0.0 u_replication +13.6

Flat timing (``make flat-timing-routed``, func mode) and the top's flow
figures are given below, in ps. The top's flow slack of runs 42 to 46 is
taken against its own port margins, so it reads lower than against the
budgets.

======== ========= ======== ======== ========= ========= ==============
Run      Flat      Flat     Flat     Top       Top       Margins at the
         setup SS  hold SS  hold FF  setup     hold FF   top, in / out
======== ========= ======== ======== ========= ========= ==============
37       -51.5     -33.0    -21.9    +1.5      +8.4      none
39       -4.8      +24.2    +7.1     +0.3      +8.3      none
40       -1.0      -7.9     -10.1    -0.9      +3.8      none
41       +11.7     -7.6     -6.3     +10.2     +6.2      none
42       -19.5     +24.2    +8.9     +2.9      -8.7      20 / none
43       --        --       --       -18.5     +2.3      9 / none
44       -12.0     +10.0    +8.0     +10.6     +8.9      5 / none
45       -16.9     +6.6     +0.8     +0.2      +8.6      5 / 15
46       +7.1      +16.4    +8.6     -3.2      +8.3      5 / 35
======== ========= ======== ======== ========= ========= ==============

In run 46 the shift mode reads setup +434.2 ps and hold +14.0 ps at SS,
and +623.6 and +1.6 ps at FF. Every path between levels inside the die met
on each of these runs. The bank's flow reads setup +9.2 and hold +10.8 ps
from run 39 on, and the strip's +1.0 and +11.1 ps.

Before run 39 the top's hold repair had padded the egress outputs against
its late registers (about 190 ps of hold cells on ``egress3_data[39]``,
run 35). In run 46 no buffer chain in front of an output port holds more
than one delay cell, and 26 of the 660 clocked output ports have one (run
41: 301).

4. Not checked
==============

The flow measures the offsets on placement estimates at the top's clock
tree stage. Measured once on the routed top of run 42 (a session of the
top with both corners), they lay within 14.3 ps at SS and 13.7 ps at FF,
and the die's mean 1.9 ps after the top's. The latency tables come from
the partitions' routed layouts, and the top reads them at its own estimate
of the pin's slew. Runs 44 and 45 were not routed from the committed flow,
and the margins of runs 42 to 46 were set from the figures of the run
before, not swept.
