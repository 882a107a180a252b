.. ===========================================================================
.. signoff.rst : whole sign-off runs of every pass
.. ===========================================================================

=============
Sign-off runs
=============

1. Runs
=======

Each level was given to the sign-off command whole, in both modes, one run
at a time except where noted, from the layout runs named below. The lines
are copied from the command's output; notes that only repeat a check's scope
are left out.

2. Bank, layout run 18
======================

``signoff run signoff/cre_bank.toml -j 4`` ran for 90 minutes and was then
stopped by the machine's memory limit, while the replication's whole run had
been started beside it. Its DRC and mutant checks had not ended, so the run
has no verdict. What it had judged is below. The three failures were mended
in the flow for layout run 20 (unread inputs listed, scan outputs and test
ports buffered, scan_en repaired with its case value lifted); the clock slew
is still open, and no whole run of run 20's bank has been made.

::

    PASS  placement    4 of 4 items passed, 47 s
    PASS  size         2 of 2 items passed, 55 s
    FAIL  structure    5 of 6 items passed, 69 s
            fail unread_input: 3 unread inputs not listed under [[allow]] what = "unread_input": notify_data[77], notify_data[78], test_mode
    PASS  grid         7 of 7 items passed, 74 s
    PASS  design       14 of 14 items passed, 112 s
    PASS  equiv        6 of 6 items passed, 211 s
    PASS  lvs          7 of 7 items passed, 392 s
    PASS  crossings    2 of 2 items passed, 636 s
    FAIL  electrical   10 of 13 items passed, 1362 s
            fail slew/func/SS: 10 pins over; worst clockgate$_326/SE 0.4836 ns (at most 0.32)
            fail slew/shift/SS: 10 pins over; worst clockgate$_326/SE 0.4836 ns (at most 0.32)
            fail port_buffers: 59 ports meet logic with no buffer or pad between: scan_out[0], ...
    PASS  parasitics   3 of 3 items passed, 1364 s
    PASS  slack        36 of 36 items passed, 1367 s
    PASS  corners      11 of 11 items passed, 1368 s
    PASS  bench        15 of 15 items passed, 1528 s
    PASS  macros       11 of 11 items passed, 2355 s
    PASS  rtl          6 of 6 items passed, 2379 s
    PASS  routing      6 of 6 items passed, 2659 s
    FAIL  coverage     3 of 4 items passed, 2842 s
            fail pending/*: nothing fails under the pending row cre_*:coverage: remove the row
    PASS  exceptions   3 of 3 items passed, 3191 s
    PASS  constrained  19 of 19 items passed, 3193 s
    FAIL  clocks       8 of 10 items passed, 3194 s
            fail slew/func/TT: 63.18 ps (at most 60), u_sched.g_group[26].completions_q[7]$_SDFF_PP0_/CLK; 46 of 11798 pins over
    PASS  sdc          20 of 20 items passed, 3195 s
    PASS  power        3 of 3 items passed, 3948 s
    PASS  ir           2 of 2 items passed, 5267 s
    PASS  gatesim      24 of 24 items passed, 5353 s

The static drop read from the run's logs is 0.94% on VDD and 0.89% on VSS.
An earlier ``--only timing`` run on layout run 16's bank met setup by
15.7 ps and hold by 11.5 ps.

3. Replication, layout run 20
=============================

``signoff run signoff/cre_replication.toml -j 6`` ran alone for 42 minutes
and was then stopped, to give the memory to the top's run, before its
exceptions, constraints, clock, gate-level simulation, mutant and DRC checks
ended. What it had judged is below. The structure failures are the base
revision's tie-offs and the copy bits that the strip replaces; they are
listed under ``[[allow]]`` since. The coverage failure is a stale row of the
open list, which is removed.

::

    PASS  placement    4 of 4 items passed, 65 s
    PASS  size         2 of 2 items passed, 70 s
    FAIL  structure    5 of 7 items passed, 91 s
            fail constant_output: 136 constant outputs not listed under [[allow]] ...: bank0_lane_accept[11], ...
            fail unread_input: 72 unread inputs not listed under [[allow]] ...: bank0_lane_copy[110], ...
    PASS  grid         7 of 7 items passed, 101 s
    PASS  design       14 of 14 items passed, 102 s
    PASS  equiv        6 of 6 items passed, 262 s
    PASS  macros       7 of 7 items passed, 266 s
    PASS  crossings    2 of 2 items passed, 437 s
    PASS  lvs          7 of 7 items passed, 537 s
    PASS  rtl          6 of 6 items passed, 1041 s
    PASS  parasitics   3 of 3 items passed, 1452 s
    PASS  electrical   13 of 13 items passed, 1452 s
    FAIL  slack        35 of 36 items passed, 1459 s
            fail setup/func/SS: -0.014075 ns (at least 0), bank3_lane_copy[380] to g_lane[5].g_bank[3].u_buffer.input_slot[58]$_DFF_P_/D; 128 of 36822 endpoints miss, by 0.4737 ns in all
    PASS  corners      11 of 11 items passed, 1459 s
    FAIL  coverage     3 of 4 items passed, 1782 s
            fail pending/*: nothing fails under the pending row cre_*:coverage: remove the row
    PASS  routing      6 of 6 items passed, 1847 s
    PASS  bench        15 of 15 items passed, 2157 s
    PASS  power        3 of 3 items passed, 2226 s
    PASS  ir           2 of 2 items passed, 2530 s

The static drop read from the run's logs is 0.40% on VDD and on VSS.

4. Flat timing, layout runs 20 and 22
=====================================

``make -f tools/xcheck.mk flat-timing-routed`` wrote each level's netlist
and extracted parasitics from its finished layout and timed the top with
every partition copy read flat, one mode and corner a session. The shift
mode figures are those after the scan ports' hold checks against the other
clock were dropped; before, shift mode missed hold by 373 ps at SS from
scan inputs timed against pclk into core-clock chains.

=========== ====== ============ ============ ============
Mode        Corner Setup WNS ps Setup TNS ps Hold WNS ps
=========== ====== ============ ============ ============
func        SS     -36.3        -4,012       +11.6
func        FF     +136.1       0            +3.4
shift       SS     +390.4       0            +11.6
shift       FF     +600.0       0            +3.4
=========== ====== ============ ============ ============

The worst paths across levels in functional mode at SS are listed below.
The banks' lane paths into the strip keep 170 to 195 ps, the top's feed
paths into the banks 109 to 156 ps.

::

    from           to              slack_ps  paths  worst startpoint -> endpoint
    cre_top        u_replication      -36.3     38  egress2_credit_port[2] -> u_replication/g_link[2].u_credits.return_port[2]$_DFF_P_/D
    u_replication  cre_top            -20.4    562  u_replication/g_link[7].u_drain.egress_copy[46]$_DFFE_PP_/QN -> egress7_data[46]
    u_bank0        cre_top             33.2     63  u_bank0/u_count.status_valid_q$_SDFF_PP0_/QN -> g_feed[0].u_feed.response_data[32]$_DFFE_PP_/D
    u_bank3        u_replication      169.7     94  u_bank3/g_lane[0].u_lane.lane_copy_q[58]$_DFFE_PP_/QN -> u_replication/g_lane[0].g_bank[3].u_buffer.input_slot[56]$_DFF_P_/D

Flat timing reads the flow's extraction, not the sign-off command's, so its
figures differ from the sign-off runs' by a few picoseconds.

5. Top, layout run 22
=====================

``signoff run signoff/cre_top.toml -j 6`` was started on layout run 22 with
the partitions of run 20 as hardened blocks. It read the list of open items
as it stood before this pass, so most of its failures are rows of that list
under which nothing failed any longer (``fail pending/*: nothing fails under
the pending row ...``): antenna, placement, equiv, grid, parasitics,
electrical, corners, rtl, routing, macros, clocks, gatesim, coverage and
lvs. In each of those every other item passed. The constraints were also
edited while it ran (the shift mode's scan port exceptions), and it read
different versions in different checks. The findings of its own are below;
each is a row of the open list or was mended in the configuration since.

::

    OPEN  structure    5 of 6 items passed, 58 s
            fail unread_input: 128 unread inputs not listed under [[allow]] what = "unread_input": egress0_credit_class, ... (listed since)
    OPEN  slack        32 of 39 items passed, 638 s
            fail setup/func/SS: -0.061048 ns (at least 0), egress2_credit_port[2] to u_replication/egress2_credit_port[2]; 21 of 9352 endpoints miss, by 0.534 ns in all
            fail hold/shift/SS: -0.38614 ns (at least 0), scan_in[1] to g_link[1].u_ingress.g_bank[3].u_queue.head_entry[27]$_DFF_P_/SI; 194 of 9623 endpoints miss
            fail output_hold/shift/SS: -0.075783 ns (at least 0), u_interrupt_sync.stable$_SDFF_PP0_/QN to scan_out[7]; 1 of 913 endpoints miss
    OPEN  crossings    8 of 10 items passed, 650 s
            fail unlisted/func: 315 crossings with no [[crossing]] entry: scan_in[329] (asynchronous) to u_replication.scan_in[78] (clk) (listed since)
            fail reset/rst_n: rst_n reaches g_feed[0].u_feed.u_data_gate.u_icg.ENA, which is no flip-flop, ... and 561 more
    OPEN  power        0 of 1 items passed, 825 s
            error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero (entry removed since)
    PASS  bench        16 of 16 items passed, 856 s
    FAIL  exceptions   2 of 3 items passed, 1120 s
            fail reasons: 1 of 22 exceptions have no reason ...: set_false_path at constraints/cre_top_shift.sdc:93 (read while the file was edited)
    PASS  sdc          21 of 21 items passed, 1124 s
    OPEN  mutants      0 of 2 items passed, 3385 s
            fail all: 25 of 30 caught; fail control: 13 of 20 caught

The shift mode's hold misses are those that flat timing showed from scan
ports timed against the other clock, whose checks the shift constraints now
drop (section 4). The run ended after 79 minutes with SIGNOFF FAIL. Its DRC check ran the deck
on 345 of the die's 1,722 windows, found nothing to judge there beyond the
stale row, and left 134,718 markers in 15 rules that stock blocks break too
unjudged. Its other findings of its own are these:

::

    OPEN  levels       0 of 2 items passed, 0 s
            fail cre_bank: no run of its own has judged this GDS; see 'signoff help levels'
            fail cre_replication: no run of its own has judged this GDS; see 'signoff help levels'
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for cre_top: run once with --record, and commit it

No run was made with ``--record`` in this pass, so the record check stays
open at every level.

6. Second pass
==============

Each level was run whole again, one run at a time, with ``--record``. The
runs and their verdicts are listed below.

=============== ======== ======================= ===============================
Level           Layout   Verdict                 Failed or open
=============== ======== ======================= ===============================
cre_bank        20       SIGNOFF FAIL, 68 min    mutants (not yet listed);
                                                 clocks (open)
cre_bank        29       SIGNOFF FAIL, 80 min    clocks; mutants (open)
cre_replication 33       SIGNOFF FAIL, 85 min    structure; slack and clocks
                                                 (open)
cre_top         33       SIGNOFF FAIL, 48 min    structure; slack, mutants and
                                                 levels (open)
=============== ======== ======================= ===============================

The bank's run on layout run 20 read the bench while its runs were being
changed, so its bench, power and mutant checks ran a form of the random run
with 20 bands (37,867 cycles). Its lines::

    OPEN  clocks       8 of 10 items passed, 2631 s
            fail slew/func/TT: 68.494 ps (at most 60), u_sched.g_group[248].completions_q[2]$_SDFF_PP0_/CLK; 13 of 11798 pins over
    FAIL  mutants      0 of 2 items passed, 4053 s
            fail all: 56.667 % (at least 85), 17 of 30 caught (1 others proved equivalent)
            fail control: 55 % (at least 70), 11 of 20 caught (1 others proved equivalent, 1 set aside)

Every other check passed: slack (setup +11.7 ps, hold +10.6 ps at FF), IR
drop 0.94%, DRC, LVS, equivalence, gate-level simulation, coverage (100% of
lines and branches), power 103 mW in the workload. On layout run 29, with
strong memory clock buffers, the slew fell to 61.5 ps at 10 registers and a
new draw caught 13 and 12 mutants::

    FAIL  clocks       8 of 10 items passed, 2631 s
            fail slew/func/TT: 61.48 ps (at most 60), u_count.clear_address[0]$_SDFFE_PP0P_/CLK; 10 of 11798 pins over
    OPEN  mutants      0 of 2 items passed, 4771 s

Run 29's bank was withdrawn afterwards (``runs/run24_port_paths.rst``), and
its recorded figures were removed from ``runs/signoff.csv``, so the bank has
no recorded row on its present layout.

The replication's run on layout run 33, which repeats run 20's strip, had
judged the following when this record was written::

    FAIL  structure    4 of 7 items passed, 63 s
            fail constant_output: 136 constant outputs not listed under [[allow]] ...: bank0_lane_accept[11], ...
            fail unread_input: 72 unread inputs not listed under [[allow]] ...: bank0_lane_copy[110], ...
            fail listed: 38 [[allow]] names that match no finding: unread_input bank?_lane_copy[46], ...
    OPEN  slack        35 of 36 items passed, 724 s
            fail setup/func/SS: -0.014075 ns (at least 0), bank3_lane_copy[380] to g_lane[5].g_bank[3].u_buffer.input_slot[58]$_DFF_P_/D; 128 of 36822 endpoints miss
    PASS  mutants      2 of 2 items passed, 2448 s

Placement, size, grid, design, crossings, LVS, equivalence, RTL, macros,
parasitics, electrical, corners, coverage, bench, routing, power, gate-level
simulation, DRC and IR drop passed, and so did the exception, constraint
and SDC checks that ended later. The allow entries of the replication's
configuration name the tied-off lane bits as patterns with brackets, which
the check reads as character classes, so none matches; that is not mended
yet. The clock check ended open on the typical-corner slew at the memory
leaves and on the skew of the egress port registers, 87 ps after the mean
at SS against 40::

    OPEN  clocks       6 of 10 items passed, 5094 s
            fail port_skew/func/SS/clk: 0.086987 ns (at most 0.04), g_link[7].u_drain.egress_copy[59]$_DFFE_PP_/CLK at 0.422, mean 0.335; 64 of 2824 port registers over
            fail slew/func/TT: 67.997 ps (at most 60), g_link[6].u_drain.egress_valid$_SDFF_PP0_/CLK; 9 of 16891 pins over
    SIGNOFF FAIL cre_replication (not signed off): 24 passed; failed: structure; open: slack, clocks

Its figures are recorded in ``runs/signoff.csv``.

Flat timing on run 33 (``make -f tools/xcheck.mk flat-timing-routed``) is
given below. The shift-mode hold miss is the scan output of a chain that now
ends in an APB clock register, checked against the core clock's output
delay as well.

=========== ====== ============ ============ ============
Mode        Corner Setup WNS ps Setup TNS ps Hold WNS ps
=========== ====== ============ ============ ============
func        SS     -3.1         -22.4        -3.0
func        FF     +139.7       0            -0.8
shift       SS     +423.7       0            -280.6
shift       FF     +618.3       0            -203.7
=========== ====== ============ ============ ============

The top's whole run on layout run 33 (``-j 10``, started while the
replication's last check was still running on one core) ended as follows::

    FAIL  structure    5 of 7 items passed, 58 s
            fail unread_input: 128 unread inputs not listed under [[allow]] what = "unread_input": egress0_credit_class, ...
            fail listed: 31 [[allow]] names that match no finding: unread_input ingress?_data[64], ...
    OPEN  slack        36 of 39 items passed, 177 s
            fail output_hold/shift/SS: -0.26096 ns (at least 0), u_apb.wdata_hold[31]$_DFFE_PP_/QN to scan_out[6]; 1 of 913 endpoints miss
    PASS  crossings    11 of 11 items passed, 189 s
    PASS  clocks       16 of 16 items passed, 722 s
    PASS  ir           2 of 2 items passed, 1094 s
    OPEN  mutants      0 of 2 items passed, 1520 s
            fail all: 83.333 % (at least 85), 25 of 30 caught
            fail control: 65 % (at least 70), 13 of 20 caught
    PASS  drc          3 of 3 items passed, 2849 s
    OPEN  levels       0 of 2 items passed, 0 s
    SIGNOFF FAIL cre_top (not signed off): 25 passed; failed: structure; open: mutants, slack, levels

Functional setup now passes at every corner (+0.025 ps at SS) with the
credit returns registered, and the crossing check passes with the core
reset registered after its synchronizer. Hold passes in functional mode;
the only slack miss is the shift-mode output hold of scan_out[6] that flat
timing showed. The structure failure has the same cause as the
replication's (bracketed allow names). The static drop is 0.51%, the clock
slew 27.7 ps. Every other check passed, DRC on 345 of 1,722 windows.

7. Layout run 34
================

Layout run 34 gives each memory a clock buffer of its own and fixes the
APB clock's scan chain on port pair 6 (``runs/run34_memory_clocks.rst``).
The allow entries of the top's and the replication's structure checks were
written with ``?``, which is no wildcard of the check (``*`` is the only
one), so none matched. The bracketed bit names are read as they stand. With
``*``, ``--only structure`` passed at both levels on run 33.

The replication's first whole run on run 34 (``-j 8``, 84 minutes) passed
23 checks, slack among them (setup +3.7 ps, hold +4.9 ps), and failed four
because one tool did not end in time::

    PASS  slack        36 of 36 items passed, 1136 s
    PASS  mutants      2 of 2 items passed, 2423 s
    ERROR sdc          0 of 1 items passed, 4994 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see .../timing/func/SS/audit.log
    ERROR clocks       0 of 1 items passed, 4994 s
    ERROR constrained  0 of 1 items passed, 4994 s
    ERROR exceptions   0 of 1 items passed, 4994 s
    SIGNOFF FAIL cre_replication (not signed off): 23 passed; failed: clocks, sdc, constrained, exceptions

The functional and shift audits at SS ran on one core each, and the
functional one had not ended after 60 minutes. The replication's configuration now sets ``patience = 2``, and
the run was repeated whole.

The top on run 34 was judged by ``signoff run --only
slack,structure,electrical,exceptions,sdc,constrained`` (not a whole run).
Every item passed, in both modes::

    PASS  structure    7 of 7 items passed, 67 s
    PASS  electrical   13 of 13 items passed, 347 s
    PASS  slack        39 of 39 items passed, 348 s
    PASS  exceptions   3 of 3 items passed, 1190 s
    PASS  constrained  19 of 19 items passed, 1191 s
    PASS  sdc          21 of 21 items passed, 1194 s
    figures: period_ns=0.8 setup_slack_ns=0.000951 hold_slack_ns=0.000589 timed_endpoints=20748 exceptions=22

Setup is +0.95 ps at SS (``ingress0_data[37]`` into the ingress queue) and
hold +0.59 ps at FF (``ingress1_data[47]``). The shift-mode output hold of
``scan_out[6]`` is now checked against ``pclk`` alone; the worst shift-mode
output hold is +132 ps at ``ingress2_ready``. The top's mutant score with the
group sweep, 26 of 30 and 17 of 20, comes from the CI function target's
check on the present bench, not from a whole run.

The replication's repeated whole run (``patience = 2``, 97 minutes) ended
as follows::

    PASS  slack        36 of 36 items passed, 1314 s
    PASS  mutants      2 of 2 items passed, 2601 s
    FAIL  clocks       9 of 10 items passed, 5830 s
            fail port_skew/func/SS/clk: 0.05258 ns (at most 0.04), g_lane[6].g_bank[0].u_buffer.slot_data[150]$_DFFE_PP_/CLK at 0.4301, mean 0.3775; 1 of 2824 port registers over
    PASS  constrained  19 of 19 items passed, 5831 s
    PASS  sdc          20 of 20 items passed, 5835 s
    SIGNOFF FAIL cre_replication (not signed off): 26 passed; failed: clocks

The typical-corner slew passes at 32.4 ps (68.0 ps on run 33), and the
egress port registers, 87 ps after the mean on run 33, are within the limit.
One lane input register of lane 6 from bank 0 is clocked 52.6 ps after the
mean at SS, against 40 (37.8 ps at TT and 29.2 ps at FF pass). Setup is
+3.7 ps and hold +4.9 ps, the static drop 0.49%, coverage 100% of lines and
branches; its figures are recorded in ``runs/signoff.csv``. The bank and the
top have no whole run on layout run 34.

8. Layout runs 35 and 36
========================

Layout run 35 rebuilt every level from the committed flow and took a
single-load clock buffer off the strip's one late port register
(``runs/run35_port_clocks.rst``). Run 36 repairs the bank's hold back to the
flow's margin after its routed tree repair and rebuilds the top on the new
bank views; the strip is that of run 35.

The runs below were made from clean clones of the commits named, one whole
run at a time.

=============== ======== ======= ========================= =======================
Level           Layout   Commit  Verdict                   Failed or open
=============== ======== ======= ========================= =======================
cre_bank        35       2c9e3f2 SIGNOFF FAIL, 29 min      record (no row);
                                                           mutants (open)
cre_replication 35       6a9cb66 SIGNOFF PASS, 35 min      none
cre_bank        36       e5877ea SIGNOFF OPEN, 30 min      mutants (open)
cre_top         36       a8d4fac SIGNOFF FAIL, 26 min      slack; levels (open)
cre_bank        37       55dd312 SIGNOFF PASS, 29 min      none
cre_top         37       528c64e SIGNOFF PASS, 22 min      none
cre_replication 37       251fc2d SIGNOFF PASS, 36 min      none
=============== ======== ======= ========================= =======================

The bank's run on run 35 (``-j 6``, the bank of run 34) passed 26 checks,
among them the clock check (10 of 10; the typical-corner slew of run 20 is
mended), slack (setup +10.5 ps, hold +1.2 ps), IR drop, DRC and LVS. Its
mutant score is 21 of 30 over the bank, as listed, and it failed the record
check because ``runs/signoff.csv`` held no row for the bank::

    PASS  clocks       10 of 10 items passed, 834 s
    OPEN  mutants      1 of 2 items passed, 1745 s
            fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for cre_bank: run once with --record, and commit it

The replication's run on run 35 (``-j 8``, ``--record``) is the first whole
run of a level that ends in SIGNOFF PASS::

    PASS  slack        36 of 36 items passed, 241 s
    PASS  mutants      2 of 2 items passed, 745 s
    PASS  clocks       10 of 10 items passed, 2082 s
    PASS  sdc          20 of 20 items passed, 2083 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cre_replication: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup is +3.7 ps at SS and hold +4.9 ps at FF, the port registers lie
within 29.8 ps of the mean (40 allowed), the typical-corner clock slew is
32.4 ps, the static drop 0.49%, and the mutant check caught 96.7% over all
modules and 80% in control logic. Its figures are in ``runs/signoff.csv``.

The bank's run on run 36 (``-j 8``, ``--record``) passed every check but the
mutant score, which is listed as open::

    PASS  slack        36 of 36 items passed, 332 s
    PASS  clocks       10 of 10 items passed, 1009 s
    PASS  ir           2 of 2 items passed, 1435 s
    OPEN  mutants      1 of 2 items passed, 1561 s
            fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)
    SIGNOFF OPEN cre_bank (not signed off): 26 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup is +8.8 ps at SS and hold +10.5 ps at FF, the port registers lie
within 21.8 ps of the mean, the typical-corner clock slew is 33.8 ps (68.5
on run 20), the static drop 0.94%, and control logic caught 95% of its
mutants. Its figures are in ``runs/signoff.csv``.

The top's run on run 36 (``-j 10``, the bank of run 36) failed slack and left
levels open, since the bank's run was open::

    FAIL  slack        37 of 39 items passed, 43 s
            fail hold/func/FF: -0.01288 ns (at least 0), ingress3_data[95] to g_link[3].u_ingress.ready_q$_SDFF_PP0_/D; 7 of 9740 endpoints miss, by 0.02846 ns in all
    OPEN  levels       1 of 2 items passed, 0 s
    SIGNOFF FAIL cre_top (not signed off): 27 passed; failed: slack; open: levels; ...

Its other checks passed, among them clocks, DRC, LVS, IR drop (1.10%) and
mutants. The cause of the hold miss and why run 37 takes the bank's change
back are given in ``runs/run36_bank_hold.rst``. Its figures were not kept.

On run 37 (the layouts of run 35) with the bench of the new group sweep,
the bank's run (``-j 8``, ``--record``) passed every check::

    PASS  clocks       10 of 10 items passed, 737 s
    PASS  mutants      2 of 2 items passed, 1344 s
    SIGNOFF PASS cre_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup is +10.5 ps and hold +1.2 ps, the clock slew 33.8 ps, the port
registers within 21.8 ps of the mean, the static drop 0.94%, and the mutant
check caught 26 of 30 (86.7%) and 19 of 20 in control logic. The top's run
that followed (``-j 12``, ``--record``) passed every check, levels among
them::

    PASS  slack        39 of 39 items passed, 38 s
    PASS  clocks       16 of 16 items passed, 193 s
    PASS  mutants      2 of 2 items passed, 744 s
    PASS  drc          3 of 3 items passed, 937 s
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF PASS cre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +10.6 ps at SS and hold +5.2 ps at FF in both modes, the clock slew
27.1 ps, the port registers within 15.0 ps of the mean, the static drop
1.10%, the mutant check 26 of 30 and 17 of 20, and the three levels hold
334,849 cells. The replication's run was then repeated on run 37 (its layout is that of
run 35) with the new bench, and passed again with the same figures, so
every level of the base revision ends in SIGNOFF PASS on the present GDS
and bench. The static drop of a partition and the top together is at most
2.03% (``make check-ir-split``, 3% allowed). The figures of the bank's
and the top's runs are in ``runs/signoff.csv``.

9. Layout run 46
================

Layout run 46 carries the clock plan of the die and the hold repairs of
every level (``runs/run39_clock_plan.rst``). The runs below were made from
a clean clone of commit 55dda1f, one whole run at a time, each with
``--record``, on the layouts that ``make layout`` built from that commit.
``make signoff``, which rebuilds every level first, was not run end to end.

=============== ======== ======= ========================= =======================
Level           Layout   Commit  Verdict                   Failed or open
=============== ======== ======= ========================= =======================
cre_bank        46       55dda1f SIGNOFF PASS, 22 min      none
cre_replication 46       55dda1f SIGNOFF OPEN, 33 min      goals (die area)
cre_top         46       55dda1f SIGNOFF OPEN, 21 min      goals (die area); levels
                                                           (the strip is open)
=============== ======== ======= ========================= =======================

The bank (``-j 8``) passed all 28 checks, its outline goal among them::

    PASS  slack        36 of 36 items passed, 406 s
    PASS  clocks       10 of 10 items passed, 992 s
    PASS  mutants      2 of 2 items passed, 1303 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS cre_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The replication (``-j 10``) passed 27 checks and is open on its outline
goal alone::

    PASS  slack        36 of 36 items passed, 150 s
    PASS  mutants      2 of 2 items passed, 660 s
    PASS  sdc          20 of 20 items passed, 1715 s
    OPEN  goals        0 of 1 items passed, 0 s
            fail die_area_um2: 27344 (at most 20716) [open: the strip keeps 383.616 x 71.28 um ...]
    SIGNOFF OPEN cre_replication (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top (``-j 12``) passed 27 checks and is open on its die area goal and,
through the strip's open run, on the check of levels::

    PASS  slack        39 of 39 items passed, 57 s
    PASS  clocks       16 of 16 items passed, 228 s
    PASS  mutants      2 of 2 items passed, 920 s
    PASS  drc          3 of 3 items passed, 1093 s
    OPEN  levels       1 of 2 items passed, 0 s
            fail cre_replication: build/signoff/cre_replication/report.json says OPEN [open: listed at the block's level]
    OPEN  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 1.6723e+05 (at most 1.6012e+05) [open: the die is 411.264 x 406.62 um ...]
    SIGNOFF OPEN cre_top (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

The figures of the three runs are given below.

======================= ============ ============ ====================
Figure                  cre_bank     replication  cre_top
======================= ============ ============ ====================
Setup, SS               +8.8 ps      +5.9 ps      +10.5 ps
Hold, FF, func          +10.5 ps     +5.2 ps      +7.4 ps
Hold, FF, shift         --           --           +0.8 ps
Clock slew, typical     33.8 ps      32.4 ps      25.3 ps
Port registers off mean 21.8 ps      29.8 ps      11.8 ps
Static IR drop          0.94%        0.49%        1.10%
Mutants, all / control  26/30, 19/20 30/30, 20/20 26/30, 17/20
Lines, branches         100%, 100%   100%, 100%   99.6%, 99.0%
Die area                28,621 um2   27,344 um2   167,228 um2
======================= ============ ============ ====================

Every level keeps at least 5 ps of hold in functional mode at its own
sign-off; at the top the least is +7.4 ps, at ``ingress1_data[39]``. The
top's least hold in shift mode is +0.8 ps, from ``scan_in[6]`` (the APB
clock's chain) into the APB address register at FF. The figures of the
three runs are in ``runs/signoff.csv``.

10. Final drop and layout runs 48 to 51
=======================================

The final drop has configurations of its own (``signoff/LEVEL-final.toml``),
which build the RTL and bench with ``CRE_FINAL_DROP``, keep the base
revision's pins, pin order and outline by ``[frozen]``, and add the class
ratio goal. The runs below were made with the sign-off command from a clone
of the named commit, one or two at a time.

========================= ======== ======= ============================== =====================
Configuration             Layout   Commit  Verdict                        Failed or open
========================= ======== ======= ============================== =====================
cre_bank-final            47       63b4507 FAIL (29 passed)               mutants, record
cre_replication-final     48       e6f6422 FAIL                           electrical, mutants,
                                                                          goals
cre_top-final (partial)   48       63b4507 FAIL (13 of the groups run)    crossings,
                                                                          constrained, power, ir
cre_top                   50       55693ca FAIL (28 passed)               levels; goals open
========================= ======== ======= ============================== =====================

The final drop's bank passes every check but two. Its mutants are caught at
80% (24 of 30, 18 of 20 in control) against 85%: beside the base revision's
survivors, the load of a group's class bit on a header write, the ingress
class entry pointer and the class-1 tag head at a barrier completion
survive. Its record check has no row yet, since the run was made without
``--record``. Setup +16.9 ps, hold +11.9 ps, clock slew 27.7 ps, port
registers 19.5 ps off the mean, IR drop 0.94%, class ratio 6.987.

The final drop's strip on layout run 48 passed timing (setup and hold in
both modes), equivalence, gate simulation from random starts (24 of 24),
LVS, crossings and frozen, and failed the electrical check on one input
without a port buffer, which layout run 51 mends. Its mutant check could
not start: run ``test=rounds`` fails on the RTL as the check's front end
reads it, with unexpected barrier copies from cycle 1124, while the same
RTL passes in the simulator built from random starts. The cause is not
found and is listed in ``signoff/pending``. The whole run on layout run 51
(commit 76ab527, with ``--record``) passed 29 checks, the electrical check
among them, and failed only the mutant check (as above) and the outline
goal; both have rows in ``signoff/pending`` from commit b9f17ba on, which
that run predates.

The partial run of the final top found the 96 reserved egress bits, which
the replication ties to 0, unconstrained and as unlisted crossings. Their
case values stand in ``constraints/cre_top_final_reserved.sdc`` since
commit 55693ca. Power and IR need the partitions' whole runs. Setup was
+0.1 ps and hold +8.0 ps on layout run 48; run 51 has no run.

The base top on layout run 50 (run 48's layout) passed every check but two:
the outline goal (open) and the check of levels, since the partitions' GDS
were streamed again in layout run 48. Their layouts are the same cell for
cell, but the files differ, so the partitions' runs of commit 55dda1f no
longer judge them. Setup +9.2 ps, hold +7.6 ps in func and +2.5 ps in shift
at FF, clock slew 27.8 ps, port registers 14.0 ps off the mean, IR drop
0.58%, mutants 26 of 30 and 17 of 20, lines 99.6% and branches 99.0%. A
whole run of the base bank on layout run 46 was started to close the check
of levels and had not ended when these records were written.

11. Whole runs of commit c3a3be3
================================

Layout run 52 rebuilt the final drop's bank and top with the picker's turn
fix (``runs/run52_final_picker.rst``), and the bench gained the final
drop's class checks of commit 0b863b3. Every level was then run again with
``--record`` from a clone of commit c3a3be3, one run at a time, so that the
top's check of levels judges partitions' runs of the same sources. A first
run of ``cre_bank-final`` was ended by the kernel's out-of-memory killer
after its bench check, while the continuous integration run shared the
machine, and was made again.

========================= ======== ============================== =====================
Configuration             Layout   Verdict                        Failed or open
========================= ======== ============================== =====================
cre_bank-final            52       PASS (30 passed)               none
cre_replication-final     51       OPEN (30 passed)               goals
cre_top-final             52       FAIL (28 passed)               slack, mutants; levels
                                                                          and goals open
cre_bank                  46       PASS (30 passed)               none
cre_replication           46       OPEN (28 passed)               goals
cre_top                   48       OPEN (28 passed)               levels and goals open
cre_top-final (f150dd8)   53       OPEN (29 passed)               mutants, levels and goals
                                                                          open
========================= ======== ============================== =====================

The final drop's bank passes every check: setup +9.9 ps at SS and hold
+8.1 ps at FF, clock slew 26.1 ps, port registers 19.5 ps off the mean, IR
drop 0.94%, mutants 27 of 30 and 19 of 20, lines and branches 100%, class
ratio 7.013 and the picker's 7.000 with job entries free and short.

The final drop's strip passes every check but its outline goal: setup
+4.5 ps and hold +8.6 ps, clock slew 29.5 ps, port registers 36.5 ps off
the mean, IR drop 0.49%, mutants 28 of 30 and 17 of 20 with the lane buffer
held as written (``doc/verification.rst``, section 3.6).

The final drop's top passes 28 checks and fails two, both now listed in
``signoff/pending``. Setup at SS misses by 0.97 ps at one endpoint of 9,510
(``ingress0_data[47]`` to ``g_link[0].u_ingress.ready_q``), timed with the
partitions' Liberty views; the flow's own extraction gave that path +1.6 ps,
and flat timing of the die (``make flat-timing-routed REV=final``, run 52)
+9.2 ps. The path holds an HB2xp67, an HB1xp67 and a BUFx2 from the port
hold repair, and the endpoint's least hold at FF is +22.3 ps. The mutant
check caught 24 of 30 (16 of 20 in control) against 26: beside the four
survivors of the base top's draw, the credit reload term of link 1's
dropped-credit flag and the epoch-loaded flag of group 75 in bank 2, set in
every cycle, survive. Hold +8.0 ps at FF, clock slew 32.8 ps, port
registers 15.6 ps off the mean, IR drop 1.13%, lines 99.6% and branches
99.1%, and every planted fault of the final drop fails its run. The check
of levels is open only on the strip's run, which is open on its outline
goal. ``make -f scripts/checks.mk check-ir-split CHECKS_REV=final`` reads
at most 2.055% for the top and the bank together.

The base revision's three runs end as its runs of earlier commits did, and
the top's check of levels is now open only on the strip's open outline
goal. Bank: setup +8.8 ps, hold +10.5 ps, clock slew 33.8 ps, port
registers 21.8 ps off the mean, IR drop 0.94%, mutants 26 of 30 and 19 of
20. Strip: setup +5.9 ps, hold +5.2 ps, clock slew 32.4 ps, port registers
29.8 ps off the mean, IR drop 0.49%, mutants 30 of 30 and 20 of 20. Top:
setup +9.2 ps, hold +7.6 ps in func and +2.5 ps in shift at FF, clock slew
27.8 ps, port registers 14.0 ps off the mean, IR drop 1.10%, mutants 26 of
30 and 17 of 20, lines 99.6% and branches 99.0%. ``make -f
scripts/checks.mk check-ir-split`` reads at most 2.03% for the top and the
bank together.

Layout run 53 stepped one delay cell of that path down by a scripted ECO
(``runs/run52_final_picker.rst``, section 4), and the top's open row for
the setup miss was removed. The final top's whole run of commit f150dd8,
whose changes against c3a3be3 are the ECO, the top's views, the open items
and the records, ends in SIGNOFF OPEN: setup +2.3 ps at SS, hold +8.0 ps at
FF in both modes, clock slew 32.8 ps, port registers 15.6 ps off the mean,
IR drop 1.13%, lines 99.6% and branches 99.1%, class ratio 7.013, and every
planted fault fails its run. Its mutant check (24 of 30 and 16 of 20, as on
run 52), its check of levels (the strip's open goal) and its outline goal
are open and listed. ``check-ir-split`` reads at most 2.06% for the top and
the bank together.

12. Release runs of commit c6a9a99
==================================

The machine was replaced, and a clean checkout rebuilt every layout of both
revisions (layout run 55), with the committed views the same byte for
byte. ``make signoff REV=base`` and ``REV=final`` with
``SIGNOFF_FLAGS="--release -j 12"`` then ran every level whole, one at a
time, and the own checks. Under ``--release`` an item of the pending list
fails rather than staying open. The verdicts are listed below, and the
figures and excerpts are in ``runs/run55_release.rst``.

========================= ======== ============================== =====================
Configuration             Layout   Verdict                        Failed
========================= ======== ============================== =====================
cre_bank                  46       PASS (31 passed)               none
cre_replication           46       FAIL (29 passed)               goals
cre_top                   48       FAIL (29 passed)               levels, goals
cre_bank-final            52       PASS (31 passed)               none
cre_replication-final     51       FAIL (31 passed)               goals
cre_top-final             53       FAIL (31 passed)               levels, goals
========================= ======== ============================== =====================

Every failure is an outline goal of the pending list, or the top's check
of levels on the strip's verdict. The own checks of both revisions passed
with no miss listed.

13. Base revision on the mended RTL, run 58
============================================

The RTL mends of commit 53ecb13 change the bank and the top of both
revisions, and layout run 57 laid both revisions out again. The base
revision's three levels then ran whole with ``--record`` on commit a9074cf,
one at a time (``make signoff REV=base SIGNOFF_FLAGS="--record -j 10"`` for
the bank and the strip, then ``signoff run signoff/cre_top.toml --record -j
14`` once the strip's report was written). Three earlier starts were
stopped: the failing uniform run first stopped the power and drop checks
at the bank, then its mutant check, and the design check allows twelve
bench runs where the new runs made fourteen. The uniform load and the fair
issue are now phases of the workload and stall runs, and the bar on the
notification rate is the sign-off goal alone. A first start of the top,
made while the strip's last timing audit still ran, found no strip report
for its power check and was stopped too.

========================= ======== ============================== ======================
Configuration             Layout   Verdict                        Failed or open
========================= ======== ============================== ======================
cre_bank                  57       FAIL (29 passed)               faults
cre_replication           57       OPEN (28 passed)               goals (listed)
cre_top                   57       FAIL (28 passed)               levels; goals (listed)
========================= ======== ============================== ======================

The bank's only failure is its planted fault ``pick_stall_dropped``, which
no bench run catches any more::

    FAIL  faults       3 of 4 items passed, 379 s
            fail pick_stall_dropped: no item of bench:run/test=reset_apb went from pass to fail

The same patch on the twelve base runs in the simulator passed them all.
A pick that is not taken is now held, so the runs no longer bring a pick
and a bitmap table access of different groups into one cycle. The fault
has a row in ``signoff/pending`` since this run. The strip's layout is run
46's cell for cell, and its figures equal run 55's.

The top's check of levels fails on the bank's verdict alone, and its goals
are open: the die area and the notification rate, 0.754 at the lowest bank
under four saturated links with uniform groups. Its main figures are setup
+14.3 ps at SS, hold +10.0 ps at FF in functional mode and +9.3 ps in
shift mode, clock slew 26.5 ps at TT, port register skew 21.7 ps, drop
1.11%, mutants 26 of 30 and 17 of 20, lines and branches 99.6% and 99.1%,
and 535.3 mW. The bank reads setup +14.7 ps and hold +10.1 ps. The own
checks that followed (``make checks REV=base CHECKS_FLAT_DATA=final``) read
flat timing at func setup +23.5 ps (SS) and hold +10.0 ps (FF), and shift
hold +9.3 ps; scan shift, SLVT (at most 10.07%), the drop split (2.04% for
the top and a bank together) and the outline checks passed.

14. Both revisions on the ingress pool, run 60
===============================================

Commit a3690ce replaces the ingress queues with a word pool per link, and
layout run 59 laid out the top of both revisions again on it. The bench
gained an aimed part in reset_apb (commit 741f9d9). The levels then ran
whole with ``--record``, one at a time, from a clean clone of the commit
named below beside the project's tree, whose build folder they shared.

========================= ========= ======== ============================== ============================
Configuration             Commit    Layout   Verdict                        Failed or open
========================= ========= ======== ============================== ============================
cre_replication-final     d9a2927   57       OPEN (30 passed)               goals (listed)
cre_bank-final            741f9d9   57       PASS (30 passed)
cre_bank                  7000a64   57       PASS (30 passed)
cre_top                   5ed32f7   59       FAIL (28 passed)               levels; goals (listed)
cre_top-final             910adb2   59       OPEN (30 passed)               levels, goals (listed)
========================= ========= ======== ============================== ============================

The bank's planted fault ``pick_stall_dropped`` now fails the reset_apb run
again, and the bank passes in both revisions: setup +14.7 ps and hold
+10.1 ps in the base revision, +10.3 ps and +11.0 ps in the final drop,
mutants 26 of 30 and 19 of 20, and 27 of 30 and 18 of 20, lines and
branches 100%. The final drop's strip reads setup +4.5 ps, hold +8.6 ps,
mutants 28 of 30 and 18 of 20, with its outline goal open.

A first whole run of the base top on commit 7000a64 failed two items and
was stopped: ``presetn`` met an AND2 with no buffer, and shift-mode hold
from ``scan_in[6]`` missed by 10.1 ps at FF. The top's late changes of
commit 5ed32f7 mend both (``runs/run59_ingress_pool.rst``, section 5).

The base top then passed every check but two. Its check of levels reads
the strip's run 58, which the command takes as changed since, because the
strip's design description includes the bench and with it the top's
RTL::

    FAIL  levels       1 of 2 items passed, 0 s
            fail cre_replication: build/signoff/cre_replication/report.json says OPEN, but changed since: rtl/top/cre_ingress_port.v

The strip's base run was not made again on these commits. The top's goals are
open on the die area alone. The notification rate reads 0.955 at the
lowest bank under the uniform load, against at least 0.95. The main
figures are setup +18.0 ps at SS, hold +8.0 ps at FF in both modes, clock
slew 33.8 ps at TT, port register skew 24.9 ps, drop 1.10%, mutants 26 of
30 and 17 of 20, lines and branches 99.6% and 99.1%, 536.0 mW and a round
latency of 13 cycles.

The final top's first whole run, on commit 5ed32f7, was stopped after its
clock check failed the port register window by 4.9 ps at SS at the egress
credit registers; commit 910adb2 puts a buffer in front of their clock
leaves (``runs/run59_ingress_pool.rst``, section 5). The next run passed
every check but its check of levels, which reads the strip's OPEN, and its
die-area goal. Its planted faults all fail their runs. The main figures
are setup +3.0 ps at SS, hold +8.0 ps at FF in both modes, clock slew
39.5 ps at TT, port register skew 34.5 ps, drop 1.13%, mutants 26 of 30
and 16 of 20, lines and branches 99.6% and 99.2%, 545.1 mW, a round
latency of 12 cycles and 0.961 notifications per cycle at the lowest bank
under the uniform load.

The own checks followed on the sign-off netlists and parasitics. ``make
checks REV=base CHECKS_FLAT_DATA=final`` passed every check: flat timing
func setup +23.7 ps at SS and hold +1.9 ps at FF, shift hold +1.9 ps, the
drop split 2.03% for the top and a bank together. ``make checks REV=final
CHECKS_FLAT_DATA=final`` fails on flat timing, which misses hold by 16.3 ps
at FF (setup +0.5 ps at SS), from ingress data pins into the pool's
entries, and has no row in the pending list::

    flat_timing: func slow: setup WNS 0.5 ps, hold WNS -1.0 ps FAIL
    flat_timing: func fast: setup WNS 134.1 ps, hold WNS -16.3 ps FAIL

Its drop split was started before the top's sign-off run had written its
drop maps and was run again alone (``make check-ir-split REV=final``): 2.06%
for the top and a bank together. Every other own check passed.
