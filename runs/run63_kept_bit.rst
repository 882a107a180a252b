.. ===========================================================================
.. run63_kept_bit.rst : both revisions on the job table's kept bit
.. ===========================================================================

=====================================================
Run 63: the bank's kept bit and the strip's clock pin
=====================================================

1. Change
=========

A descriptor takes its job entry at the bank's input, before it reads the
tables, and a dropped one held the entry until stage B3 freed it. The idle
query of a state read counted every valid multicast entry of the group, so
a state read of a disabled group read idle 0 for as long as descriptors of
it kept arriving (interface datasheet, sections 3.4 and 6.3). Commit
750a450 gives each job entry a kept bit, set when B3 keeps the entry's
descriptor and cleared whenever the entry is written, and the idle query
counts only valid, kept entries of the group. A barrier job's entry is never
kept, so the query no longer reads the barrier bit. That is 16 flip-flops
per bank (``runs/synthesis.rst``, section 8).

The reconfig run of the bench gained the case (verification plan, section
2.8): group 328 is disabled after one round, and its state is read sixteen
times while link 0 presents a descriptor of it in every cycle, then sixteen
times with all four links doing so. In the simulator at 8 lanes every one
of these reads gave ``0x20`` (idle 0) against ``0xa0`` at rest on the RTL
of commit f357929, in both revisions, and the run failed. On commit 750a450
every run passes at 8, 4 and 2 lanes in both revisions except the final
drop's run ``final`` at 4 and 2 lanes (verification plan, section 5), and
the final drop's multicast run, which failed on the same fault at 8 lanes,
passes.

2. Layout
=========

The bank of both revisions was laid out again from its new netlist, from
the floorplan on (``make pnr-cre_bank pnr-cre_bank-views pnr-cre_bank-gds``
for each revision, about 3.5 minutes each). Its abstract came out the same
byte for byte and its timing views changed, so the tops of both revisions
were laid out again from the floorplan on. The strip is unchanged and keeps
its layouts, views and streams of run 57.

On the new views the routed tops missed setup at their strip's egress
outputs, which reach the die's ports through two cells of the top, so their
setup at SS follows the strip's clock alone: -19.9 ps in the final drop and
-6.7 ps in the base, from +29.1 and +10.7 ps at global route. The clock plan
had aligned the strip on placement wires (final drop -10.4 ps at SS and
+6.0 ps at FF from the top's mean); routed, it lay -16.6 and +6.3 ps. A
timing session on the final drop's routed database that sized the strip's
two plan buffers in place showed its inputs, from the banks, at 186 to 218
ps of setup for every size, its outputs' hold at 15 to 29 ps, and the
egress setup from -20.0 to +17.6 ps.

The top's finish stage (``flow/cre_top/eco.tcl``, commit 705219c) now tries,
where the strip's outputs miss the setup margin of 10 ps, stronger cells for
the buffer that drives the strip's clock pin and last the pin on the net in
front of it, and keeps the first trial that meets the margin, or else the
one with the most setup, while the outputs' hold at FF stays over the hold
margin and the inputs' setup over the floor. The change is routed
incrementally::

    final: clock_plan_u_replication_45676 from BUFx2_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL,
           strip outputs at 11.4 ps of setup and 18.2 ps of hold
    base:  clock_plan_u_replication_05211 from BUFx6f_ASAP7_75t_L to none,
           strip outputs at 13.3 ps of setup and 19.8 ps of hold

In the base revision the strip's earlier clock moved the die's mean 14 ps
before the top's at FF, and flat timing on the routed data then missed hold
by 2.5 ps at ``ingress3_data[95]``. The repair of hold at the clocked and
scan inputs from the die's mean, which ran in the final drop alone, now runs
in both revisions (commit cd973bd); the final drop's finish output is the
same byte for byte with the step moved. The base top's port hold is counted
from 19.3 ps before its mean.

The final top's first whole sign-off run (run 64), stopped once its slack
check had failed, missed setup at SS by 3.8 ps on one endpoint of the
register bridge, ``address_q[10]`` to
``result_data[9]``, 14 levels behind two delay cells, which the flow's
extraction read at +11.9 ps: sign-off gave its nets about 10% more
capacitance, and the path's data delay read 17 ps longer. In the final
drop, the finish stage's step-down of the largest delay cell on a short
setup path now starts below 20 ps instead of 4 ps, still only where hold at
FF keeps the hold margin (commit 43b6628). At that commit it stepped 18
delay cells, among them ``hold14162`` on that path (HB3xp67 to HB2xp67), and
kept one at 4.5 ps of hold; on the present finish stage, without the step
below, it steps 18 again, and the final top's last sign-off run reads the
bridge's worst path (to ``result_data[28]``) at +10.8 ps. The base top, which met setup at sign-off with +13.2 ps, keeps
the floor of 4 ps, and its finish output is unchanged byte for byte. Flat
timing of the final drop on routed data read the same figures after the
step as before it.

The final top's second run, stopped once its clock check had failed,
found the 40 egress credit registers 56.8 ps after the port registers'
mean at SS, against 40 ps. Since run 59 the final drop's finish stage had
put a BUFx4 in front of their clock pins on each of their two leaves,
because that tree clocked them 45 ps early. A timing session on run 63's
routed database without the two buffers put them 20.5 to 22.6 ps after the
mean at SS and 4.9 to 7.0 ps at FF, and the worst port register at +31.8
ps. The step left the flow (commit 299049a) and stands, not read by the
flow or continuous integration, in ``flow/cre_top/parked/credit_clocks.tcl``;
it last ran at commit b6d9138. On the finish stage without it the port
registers read at most +31.7 ps at SS and -13.0 ps at FF from their mean.

The flow's figures (setup at SS, hold at FF, the tops' against their own
port margins, the base top's hold against the die's mean) are listed below.
No global route left an edge over capacity, and every level ended with 0
router markers.

=============== ======== ============ ============ ======= ============
Level           Revision Global route Finish       Cells   Area (um2)
=============== ======== ============ ============ ======= ============
cre_bank        base     +3.8 / +8.7  +14.8 / +11.3 79,571 11,471.6
cre_bank        final    +2.3 / +9.5  +0.8 / +11.3 90,017  12,509.1
cre_top         base     +10.7 / +0.3 +11.4 / +2.7 27,231  3,687.2
cre_top         final    +2.1 / +3.4  +11.4 / +8.2 27,352  3,686.9
=============== ======== ============ ============ ======= ============

3. Checks on the layouts
========================

These ran on run 63's layouts before the sign-off runs:

* ``make pnr-LEVEL-gate`` for the bank and the top of both revisions: 0
  findings each.
* ``make check-scan`` and ``make check-slvt`` for each revision: every chain
  shifts at every level; SLVT share bank 5.16% and 7.89%, top 9.38% and
  13.10% (base and final drop).
* ``make check-same-floorplan REV=final``: macros, supply wiring, pins, die
  and rows equal at every level.
* ``make -f tools/xcheck.mk flat-timing-routed`` on the finished layouts'
  own extraction: base func setup +14.9 ps at SS and hold +8.1 ps at FF,
  shift hold +8.1 ps; final drop func setup +8.4 ps and hold +8.4 ps, shift
  hold +8.4 ps.

The first two scan checks were started for both revisions at once and
failed, since both wrote the same netlist folder under
``build/checks/scan``; run one after the other, both passed. The check's
folder does not follow the revision, which is listed here as a weakness of
the check and not changed.

4. The strip's stream
=====================

In this checkout the first ``make pnr-cre_top-gds REV=final`` wrote the
final drop's strip stream again, since the GDS rule goes by file dates (the
weakness listed in run 61's record, section 4): its option to take the
strip's stream as old named a relative path, which make did not match with
the rule's absolute one. The run was stopped once the stream was written.
The stream's write time was found again by comparing SHA-256 sums with the
one in the strip's sign-off report (2026-12-25 15:43:23), and the stream was
restored byte for byte (sum 5c4d6508...). The base strip's stream was not
rewritten; both sums equal those of their sign-off reports.
