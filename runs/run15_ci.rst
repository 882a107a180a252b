.. ===========================================================================
.. run15_ci.rst : continuous integration run on a clean checkout
.. ===========================================================================

==============================================
Run 15: continuous integration, clean checkout
==============================================

1. Run
======

``.ci/run`` ran on a clean clone of commit ``8e56f6d``, with an empty HOME and
no lock folder beside the checkout, so the lock check was not applicable. It
passed in 23 min 19 s of wall time: the function checks and the layout
checks ran side by side, with four cores for the sign-off command's function
checks and three for each early run.

2. Sign-off excerpts
====================

The lines below are copied from the sign-off command's output of that run.

::

    PASS  design       14 of 14 items passed, 9 s
    PASS  bench        15 of 15 items passed, 105 s
    figures: bench_cycles=17273 bench_onebank_copy_rate=1 bench_onebank_multicast_intake=0.999 bench_starve_other_lane_rate=1 bench_round_latency_cycles=12 bench_sustained_start_ns=10571 bench_sustained_end_ns=12571 bench_co
    SIGNOFF PARTIAL cre_bank (not signed off): 2 passed; not applicable: lock; not run: coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, l

    PASS  design       14 of 14 items passed, 19 s
    PASS  bench        15 of 15 items passed, 117 s
    figures: bench_cycles=17273 bench_onebank_copy_rate=1 bench_onebank_multicast_intake=0.999 bench_starve_other_lane_rate=1 bench_round_latency_cycles=12 bench_sustained_start_ns=10571 bench_sustained_end_ns=12571 bench_co
    SIGNOFF PARTIAL cre_replication (not signed off): 2 passed; not applicable: lock; not run: coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir,

    PASS  design       14 of 14 items passed, 23 s
    PASS  bench        16 of 16 items passed, 143 s
    OPEN  mutants      0 of 2 items passed, 1166 s
    figures: bench_cycles=17273 bench_onebank_copy_rate=1 bench_onebank_multicast_intake=0.999 bench_starve_other_lane_rate=1 bench_round_latency_cycles=12 bench_sustained_start_ns=10571 bench_sustained_end_ns=12571 bench_co
    SIGNOFF PARTIAL cre_top (not signed off): 2 passed; open: mutants; not applicable: lock; not run: coverage, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, d

    PASS  placement    2 of 2 items passed, 20 s
    PASS  exceptions   3 of 3 items passed, 544 s
    PASS  constrained  19 of 19 items passed, 545 s
    PASS  sdc          20 of 20 items passed, 546 s
    SIGNOFF PARTIAL cre_bank (not signed off): 4 passed; not applicable: lock; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, macros, grid, routing, antenna, power, ir, dr

    PASS  placement    2 of 2 items passed, 18 s
    PASS  exceptions   3 of 3 items passed, 539 s
    PASS  constrained  19 of 19 items passed, 540 s
    PASS  sdc          20 of 20 items passed, 543 s
    SIGNOFF PARTIAL cre_replication (not signed off): 4 passed; not applicable: lock; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, macros, grid, routing, antenna, power,

    PASS  placement    2 of 2 items passed, 7 s
    PASS  exceptions   3 of 3 items passed, 190 s
    OPEN  constrained  17 of 19 items passed, 191 s
    PASS  sdc          21 of 21 items passed, 193 s
    SIGNOFF PARTIAL cre_top (not signed off): 3 passed; open: constrained; not applicable: lock; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, macros, grid, routing, ante

3. Findings
===========

Every bench run passes at each level, and the workload gives a round latency
of 12 cycles, a copy rate of 1.000 per lane and a notification rate of 0.981
per bank. The mutants drawn at the top are caught 21 of 30 times over all
modules and 10 of 20 times in control logic, against 26 and 14. Most
survivors sit in the state of one group of the bank scheduler, such as
group 144's busy flag, and the runs use too few groups to reach them. This
is an open row of the list of open items. The top's early check lists the
136 endpoints that base-revision constants feed, also an open row. The stage
gate passed at every level, and failed as it should on the list of open
items with its slack rows taken out.

4. Not run
==========

Coverage, gate-level simulation, equivalence of a layout netlist, the clock
tree, routing and every check of a whole sign-off run.
