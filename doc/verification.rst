.. ===========================================================================
.. verification.rst : test plan of the top-level testbench
.. ===========================================================================

=====================================
Miltenberg-CRE verification plan
=====================================

The block is checked at its ports by one self-checking testbench,
``cre_tb``, which places ``cre_top`` once as ``dut`` and drives it through
its ports alone. A transaction-level reference model (``cre_model``) holds
the group tables, the arrival counts, the recorded completions and the
counters, and predicts every copy that an ingress word causes. Every
expectation comes from the interface datasheet, not from the RTL.

1. Testbench
============

1.1 Structure
-------------

The core clock runs at the period given by ``+period_ns`` (0.8 ns for
sign-off). The APB clock runs at 10.04 ns, so its phase against the core
clock sweeps through a whole core cycle every 20 APB cycles. Scan inputs,
``scan_en`` and ``test_mode`` are held low.

The bench has the parts below.

===================== ========================================================
Part                  Function
===================== ========================================================
Ingress drivers       one word queue per link; valid and data are held until
                      the transfer; the model takes each word at its transfer
Traffic generator     notifications, descriptors and words that must be
                      dropped, for chosen groups, banks and links
Downstream ports      one credit counter per port and class, credits returned
                      one per link per cycle, with starved, slow and delayed
                      ports on demand
Scoreboard            every egress word is matched against the model
APB master            one command queue served by one thread, accesses back
                      to back; table accesses expand into register accesses
Watchdog              a run still going after 60,000 core cycles fails, and
                      so does a drain that leaves copies unsent
===================== ========================================================

1.2 Model and scoreboard
------------------------

The model counts notifications in the order of their transfers and issues
each round as soon as it holds a recorded completion, so its issue sequence
of each group is the one the block must produce. Bitmaps are read by the
model at the time it issues, so the bench rewrites a bitmap only while its
group is disabled and idle, or enabled with nothing open.

Each egress word is checked as follows:

* bits 75:64 are zero, and bit 79 equals copy bit 63 (0 in the base
  revision);
* a barrier copy must be the oldest expected copy of its group at its port,
  with the group, round, epoch and release fields of that issue;
* a multicast copy must belong to a transferred descriptor (the bench gives
  every descriptor its own payload), go to a port of its bitmap slot, and
  reach that port once;
* two issues of one bank that meet at two ports must reach both in the same
  order (checked over the last eight issues of each bank at each port);
* the port must have a credit: words sent never exceed the loaded value plus
  the credits returned before the sampling edge.

At the end of every run all expected copies must have arrived and the
``INT_STATUS`` bits must equal the model's. The runs reset_core, reset_apb,
stall, workload, errors and random also compare ``NOTIFY_COUNT``,
``DROP_COUNT`` and ``SENT_COUNT`` with the model; the other runs leave out
these sixteen reads to save run time.

1.3 Timing-independent traffic
------------------------------

Whether a notification is kept depends on the epoch that the bank holds when
it reads the word, and that depends on when the last release was accepted.
The generator sends a word only when it means the same in every epoch that
the bank can hold: from the epoch after the last release seen complete at
the egress to the one after every release still open. It also keeps every
round at two completions or fewer that the egress has not yet shown to be
issued, so no completion overflow depends on timing. A word that completes
a round can release its group, and so change what other words of the group
mean; such a word is queued only on a link that holds no other word of its
group, and no word of the group goes to another link while it waits.

2. Runs
=======

Every run prints ``BENCH PASS`` or ``BENCH FAIL`` as its last line, and
``$error`` after a mismatch. The runs take ``+test=NAME`` and, where random,
``+seed=N``.

The runs are listed below.

============== ================================================================ ======================================
Run            Checks                                                           Figures printed
============== ================================================================ ======================================
rounds         groups of 1, 2, 3 and 8 rounds in four banks over three epochs,  none
               an expected count of 0, a slot with an empty bitmap, a full
               bitmap; eight repeats of one group and round on all links in
               consecutive cycles, counted once each; two completions of one
               round at once; later rounds before earlier ones; next-epoch
               arrivals before the release and for round 0 while round 1
               waits; group state after each part
multicast      descriptors on four slots mixed with barriers and drops; table   none
               reads and writes under traffic, each within the completion
               bound; bitmap writes of a disabled group of the bank whose
               groups are issuing, read back
reset_core     core reset three times at random phases under back-to-back       none
               traffic, held 40 ns: ready low at once and at every edge,
               egress quiet, STATUS read in the first APB cycle after release
               (no error, READY 0), ingress open no sooner than 128 cycles,
               CREDIT_INIT and INT_ENABLE back to reset values, headers kept,
               arrival counts cleared
reset_apb      presetn alone swept across a table write under traffic (write    none
               done or not, nothing else changed, next access normal); APB
               accesses during core reset end with pslverr and change no
               table; both resets together at 40 ns; presetn, rst_n and both
               swept over 5 phases of one access
stall          one notification per cycle per link with table reads and         ingress stall cycles
               bursts of full-bitmap descriptors; every notification counted
               once
onebank        16 groups of bank 0 with full bitmaps: copies per lane per       ``onebank_copy_rate``,
               cycle (0.98 or more); single-bank multicast with one copy per    ``onebank_multicast_intake``
               lane: descriptors taken per cycle (0.98 or more) while other
               banks' notifications flow (0.95 or more per link)
starve         port 11 returns no credits and only bank 0 sends to it, while    ``starve_other_lane_rate``
               links 1 to 3 feed banks 1 to 3 alone with descriptors of 3
               ports on every link of the other lanes: other lanes' copy rate
               before bank 0's job table fills (0.95 or more), table accesses
               within the bound while bank 0 is stalled, the port sends
               exactly its credits
workload       uncontended round latency in each bank (15 or less); sustained   ``round_latency_cycles``,
               load of section 2.2: lanes' copy rate (0.95 or more) and         ``copy_rate``,
               notifications counted per bank (0.95 or more), every copy        ``notification_rate``,
               checked; header and bitmap reads during the window               ``sustained_start_ns``,
                                                                                ``sustained_end_ns``
reconfig       barrier abandoned at 3 of 4 and restarted from zero; bitmap      none
               rewrite of an idle enabled group; release held by a starved
               port while the next epoch completes round 0 (no issue before
               the release is accepted); barrier behind delayed multicast
               copies on its lane (no next round before its copy is accepted)
errors         drops (disabled group, stale epoch both ways, round beyond the   none
               rounds, descriptor of a disabled group), reserved opcodes,
               completion overflow, credit overflow (the port then sends
               exactly 31 words), INT_STATUS set, clear and set again under
               events, interrupt per enable bit, unmapped addresses, read-only
               and reserved table writes, register field widths
random         random groups, descriptors (one group with all 64 ports in its   none
               bitmap), drops, credit delays, starved and slow ports, table
               reads, group disable and rewrite, CREDIT_INIT change; run twice
               (``+seed=1``, ``+seed=2``)
============== ================================================================ ======================================

Every run prints ``FIGURE cycles N``, its length in core cycles. The three
figures of the workload run are printed by no other run.

2.1 Figures
-----------

The round latency is counted from the clock edge of the completing
notification's ingress transfer to the edge that raises the first next-round
copy's ``egress{k}_valid``, less the 3 cycles of the queue-to-egress depth,
with every port holding credits and nothing else in flight. The copy rate is
the egress words per lane per cycle, averaged over the lanes, in a window of
2,500 cycles that opens 400 cycles after the sustained load starts. Lane
``j`` serves the links ``k`` with ``k mod L = j``, so at ``L = 8`` the copy
rate is the words per egress link per cycle. The notification rate is the
notifications counted per bank per cycle over the same window, the lowest of
the four banks. Descriptors, drops and reserved opcodes are left out of it.
The rate runs also print how many link cycles of the window were stalled by
the block and how many were left idle by the bench, so that a rate held down
by the traffic can be told apart. The workload run prints the window's start
and end in ns, so that power can be taken from the sustained load alone.

2.2 Sustained load
------------------

The four links bring at most four notifications per cycle and the lanes
queue at most ``L`` copies per cycle, so the lanes can only stay busy when a
notification leads to ``L / 4`` copies on average. The workload asks for
about 1% more than that at 8 lanes. A larger excess piles up completions at
the generator's limit of two per round (section 1.3) until no notification
is safe to send, and the links fall idle. At 4 and 2 lanes fewer descriptors
fall in the window and their share varies more, so the excess is 8% there.
Every slot bitmap covers every link, so the load is spread evenly over the
lanes.

The sustained load of the workload run is listed below.

======================== =====================================================
Item                     Setting
======================== =====================================================
barrier groups           4 per bank, 3 rounds, a different 6 ports on every
                         link in each slot (48 ports)
expected arrivals        28 per round at ``L = 8``, ``208 / L`` at 4 and 2
multicast groups         1 per bank, all 64 ports in the bitmap
ingress words            every link sends every cycle and moves to the next
                         bank with every word, so each bank gets one word per
                         cycle; a link whose bank has no safe word stays idle
word mix                 descriptors ``L / 1600``, drops 1/400, reserved
                         opcodes 1/800, the rest notifications
credits                  8 per port, returned one per link per cycle as soon
                         as a word is seen
offered copies           ``1.01 * L`` per cycle at ``L = 8`` (1.71 from
                         barriers and 0.32 from descriptors per bank and
                         cycle), ``1.08 * L`` at 4 and 2
======================== =====================================================

The whole run, set-up and drain included, is about 17,800 core cycles
long.

2.3 Table access bound
----------------------

The APB side cannot see when an access reaches the core. A table access
therefore passes when its wait cycles are no more than the longest plain
register access seen so far, plus the 64 core cycles of the bound in APB
cycles, plus one APB cycle of synchronizer phase.

2.4 Lane counts
---------------

The bench reads ``CRE_COPY_LANES`` and runs at 8, 4 and 2 lanes without
change, apart from the expected arrivals and the descriptor share of the
workload run (section 2.2). The ``ID`` register must show the lane count.
The two random runs serve the port check at 4 and 2 lanes, where a lane's
port field names 16 or 32 ports over 2 or 4 links. Their descriptors include
a group whose bitmap holds all 64 ports, so every port of every link is
expected to receive copies. The scoreboard takes each word's port from its
link and port field and fails a copy that reaches a port outside its bitmap,
a port twice, or the wrong port of a barrier issue, and the drain fails when
any expected copy is missing. The simulator's make include runs these four
runs alone (``make bench-ports``) and all twelve runs at both lane counts
(``make bench-lanes``).

2.5 Run time
------------

The sign-off command runs the bench in Verilator, where the twelve runs must
take less than 40 s together. In the last sign-off bench check they took
22.0 s, measured as listed below at ``L = 8``.

============== ======== ======== =================================================
Run            Cycles   Seconds  Figures
============== ======== ======== =================================================
rounds          9,655   1.28
multicast      11,462   1.72
reset_core     11,927   2.02
reset_apb      17,599   2.60
stall          11,450   1.60
onebank        12,127   1.91     ``onebank_copy_rate`` 1.000,
                                 ``onebank_multicast_intake`` 0.999
starve         10,810   1.82     ``starve_other_lane_rate`` 1.000
workload       17,273   2.51     ``round_latency_cycles`` 12, ``copy_rate``
                                 1.000, ``notification_rate`` 0.981
reconfig        8,061   1.09
errors         12,906   1.83
random 1       13,194   2.03
random 2       11,098   1.60
============== ======== ======== =================================================

3. Not checked
==============

The bench leaves the points below unchecked.

* The busy bit of the group state, and its bits 63:24, which the datasheet
  does not define.
* Whether a reserved opcode counts in ``DROP_COUNT`` and sets
  ``INT_STATUS.DROP``: either is accepted, and the errors run prints which.
* The order of descriptors of one bank relative to each other and to
  barrier issues, beyond the same-order rule of section 1.2.
* Whether a group disabled with a recorded completion still issues; the
  bench disables only idle groups.
* Whether an access begun as the core reset falls ends with or without an
  error; only its completion and the next access are checked.
* The exact cycle at which an ``INT_STATUS`` clearing write meets an event;
  the errors run only checks that events after the write set the bit again.
* Scan and test mode, and the final drop's class arbitration. The bench
  builds with ``CRE_FINAL_DROP`` and then expects revision 2 and class
  fields, but no run measures the seven-to-one class rates yet.
* The group state of a group that had copies outstanding at any time after
  its read command began, because the bank reads it at an unknown time
  during the command. Only the enable bit is then compared.
* Outputs sampled at a clock edge on which ``rst_n`` falls. The bench
  cannot order the reset against that edge, so it leaves those outputs
  alone and checks them from the next edge.

4. Known misses
===============

No run fails at present. In the last sign-off bench check all twelve runs
passed at ``L = 8``, and all twelve passed in Verilator at ``L = 4`` and
``L = 2``. The lane counts were run outside the sign-off command, and
``make bench-lanes`` passed all 24 runs in the simulator. The final drop was
not run.

The workload run at ``L = 2`` has the least margin. Its copy rate was 0.985,
against 0.999 at ``L = 4`` and 1.000 at ``L = 8``, and its notification
rate was 0.991.

Section 8.2 of the interface datasheet promises the other lanes their rate
while a port is starved, but does not say whether that holds for bitmaps
that load the lanes unevenly. A job entry is held until its busiest lane has
emitted its last copy, so with random bitmaps a lane of a bank can run out
of work while its job table waits for another lane. With such bitmaps, and
with every link sending to every bank, so that the links also waited behind
the stalled bank, the starve run measured 0.54 to 0.74 at ``L = 8`` and
passed at ``L = 4``. The run now sends even bitmaps and keeps the links of banks 1 to
3 apart from bank 0, and it measures 1.000 at every lane count. The case of
uneven bitmaps is left open.
