.. ===========================================================================
.. design_review.rst : faults found in the architecture and their fixes
.. ===========================================================================

=====================================
Design review
=====================================

The architecture was reviewed against the requirements before design work
began, by working concrete cases through it step by step. Rows R1 to R12 are
the faults found then. Rows S1 to S6 were found when the changed
architecture was worked through again in the same way. Row S7 came from the
first synthesis of both revisions against the replication's outline goal,
row S8 from layout trials at that outline, and row S9 from flat timing of
the die. The changes of S7 and S9 were worked through in the same way, S7
after one trial synthesis and before it was built into the RTL, S9 after
its first layout run, and what that found is part of their rows. Each row gives the
failing case, its severity, the fix or the reason for none, and the
testbench run or check that is to cover it. Run names are those of the
testbench. The final drop's own runs come later, and the table says so where
one is needed.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - Every group in bank 0, with full bitmaps. A credit returns 4 cycles
       after its copy left, so a lane with 2 credits sends two copies in
       every four cycles, half the required rate.
     - serious
     - Lane buffer entries and credits to cover the loop (4, later 5 per
       bank and lane, see S6).
     - onebank: at least 0.98 copies queued per lane and cycle.
   * - R2
     - Final drop. A normal copy that ends group A's job waits on lane 0
       for a full normal queue half. A priority copy behind it is accepted
       first and pops A's tag, so A advances with a copy outstanding. A
       normal copy at the head of the lane also blocks the priority copies
       behind it.
     - serious
     - A copy queue and a tag FIFO per lane and class, accepts in order per
       lane and class, buffer entries kept per class, and a lane emitter
       that grants as the arbiter does.
     - final (``make bench-final``, and the final drop's sign-off runs):
       class ratio 7.013 on every link under saturation, within 2% of seven
       to one. Part 5 holds port 2's normal half full, with the copy that
       ends each normal job waiting for it, while priority traffic runs on
       its lane at 0.250 copies per cycle and through port 2's own priority
       half. Every held copy then arrives, in order. In every run of the
       final drop, a copy of an earlier issue must leave its port within 8
       words of its class once a later issue of its group is seen. This
       check failed on a copy of the RTL that ends a job at its last copy's
       emission (``final_job_done_at_emit``).
   * - R3
     - Groups of two and three rounds, both in round 1 with a job in
       flight, hold the same scheduler state, and the header SRAM is busy
       in every cycle. One of them releases early or never.
     - serious
     - Round count and class held per group in the scheduler, loaded from
       the header with each completion event and header write. The release
       is marked at the pick.
     - rounds: groups of 1, 2, 3 and 8 rounds over three epochs, with the
       round, release and epoch of every copy checked.
   * - R4
     - A stream of descriptors with one copy per lane holds a job entry for
       about 12 cycles, so 8 entries carry 0.67 descriptors per cycle.
       Allocating after B0 loses descriptors already in B1 to B3.
     - serious
     - 16 job entries. A barrier job takes its entry at the pick, which
       waits for one. A descriptor reserves its entry as it leaves B0 and
       frees it at its last emission.
     - multicast: intake of at least 0.98 descriptors per cycle in one bank,
       an assertion on job table overflow, and notifications of other
       groups still counted.
   * - R5
     - A starved port fills bank 1's job table and stalls its input. A
       table write behind the stall holds ``pready`` low, so no register
       can be read and ``presetn`` alone has no finite minimum length. A
       bitmap rewritten between completion and issue lands before or after
       the issue depending on credit timing.
     - serious
     - A table channel with its own ready, served ahead of traffic and
       completing within 64 cycles. A sequence bit in the register bridge,
       whose core side either reset clears. Software disables a group and
       waits for it to be idle before rewriting it, and the bitmap is read
       at the issue.
     - starve: table reads and writes complete within the bound while bank
       1 is stalled. reset_apb: ``presetn`` alone in mid-access, then an
       access in the first cycle after it returns its own data.
   * - R6
     - ``rst_n`` falls just before an edge while ``ingress0_ready`` is
       high. The register still shows ready and the word is lost. A gated
       idle unit sees no clock edge during reset and its valid stays
       unknown.
     - serious
     - Ready outputs forced low by the asynchronously asserted reset, and
       every clock gate enabled during reset.
     - reset_core and reset_apb: resets at random phases under
       back-to-back traffic, no handshake during reset, scoreboard
       complete. Four-state simulation of each reset alone at its minimum
       length, with an access in the first cycle after.
   * - R7
     - With a registered ready on both sides the ready loop holds four
       registers, so a two-entry skid buffer drops notifications when the
       bank stalls.
     - serious
     - Bank input FIFO of 4 entries.
     - stall: one notification per cycle with table access and job-full
       stalls, none lost.
   * - R8
     - The final drop's flip-flop count is only an estimate when the pins
       freeze, and the lane buffer depth alone moves it by about 14 chains.
     - serious
     - The final drop's RTL is written under its define before the pins
       freeze. Chains are counted from the larger count of both revisions
       with 20% spare, and flip-flops spread evenly.
     - Synthesis of both revisions with the same scan pins. The scan check
       (at most 300 flip-flops, one clock and one level per chain) and the
       scan shift simulation through every chain.
   * - R9
     - Per-class lane buffers added only in the final drop take about
       2,100 um2, but the step from 51% to 57% leaves less than 1,500 um2
       in the replication.
     - serious
     - Per-class storage built into the base as a shared pool. The final
       drop's increments budgeted at 4 points in a bank and 6 in the
       replication.
     - Synthesis of both revisions before RTL freeze, with the area
       difference within the budget. Sign-off utilization at most 63% and
       57% in the frozen outlines.
   * - R10
     - Every macro pin lies on M4 at one vertical side. With the pin sides
       facing the logic from the west and east edges, a bank 135 um tall
       holds only 6 of its 11 macros.
     - moderate
     - Columns of three bitmap SRAMs on the west and east edges with pins
       facing inward, and a row of the header, two bitmap and both flags
       SRAMs along the outer edge with 5 um free beside each pin side.
     - Floorplan of all 11 macros with clean placement and macro checks,
       and the floorplan check of orientation and free bands.
   * - R11
     - At ``L = 4`` a lane serves 16 ports, which a 3-bit port field cannot
       name.
     - moderate
     - Port field of ``log2(64 / L)`` bits.
     - random (seeds 1 and 2) with the testbench built at ``L = 4`` and
       ``L = 2`` and bitmaps over all 64 ports: every copy reaches its own
       link and port.
   * - R12
     - Four saturated links with uniform groups through an input-queued
       4x4 distributor give about 0.66 words per bank and cycle. A port
       that returns no credits stops its lane.
     - moderate
     - A pool of 16 entries per link shared by its banks, behind a head
       register per bank, so a stalled bank holds a link back only once the
       link's whole entries are taken. The two-entry queues per link and
       bank built first read about 0.76. The starved port is a stated limit
       of the specification.
     - workload, uniform phase: four saturated links with uniform groups,
       the lowest bank takes at least 0.95 notifications per cycle. starve:
       ports on other lanes keep their rate until a bank's job table fills.
   * - S1
     - A multicast job frees its entry at its last emission, and a barrier
       job takes the entry before the multicast copy is accepted. The late
       accept is charged to the barrier job, which then finishes with a copy
       outstanding.
     - serious
     - A barrier bit in each job tag. Accepts of multicast copies charge no
       job.
     - reconfig
   * - S2
     - A notification of the next epoch arrives before the release of the
       current one is accepted, while the group still counts the current
       epoch. Its outcome was not defined, and dropping it would leave the
       next barrier one arrival short.
     - serious
     - Arrivals counted whatever their epoch within ``E`` to ``E + 1``, and
       up to two recorded completions per round.
     - reconfig, rounds
   * - S3
     - A bitmap table access and the picker's bitmap read fall in the same
       cycle on the single-port bitmap SRAM.
     - serious
     - The table access stalls the picker's bitmap read for that cycle.
     - multicast
   * - S4
     - A group disabled in the middle of a barrier and enabled again keeps
       its old counts and completes early.
     - serious
     - The header write that enables a group clears its counts, round and
       recorded completions and loads its epoch.
     - reconfig
   * - S5
     - Final drop. Normal-class jobs blocked by a starved port fill the
       shared job table and stop the priority class.
     - serious
     - 4 of the 16 job entries kept for class 1, and the starved-port limit
       of the specification corrected.
     - final (``make bench-final``, and the final drop's sign-off runs):
       while class 0 of bank 0 holds its 12 entries behind a port without
       class 0 credits, class 1 keeps 0.938 copies per cycle on the free
       lanes (bound 0.75) and 0.250 on the held lane, which meets the 0.25
       of the specification since S6 was closed. A class 1 round then
       completed on the held lane reaches its port queue in 11 cycles
       (bound 15, the round latency).
   * - S6
     - With one of 4 buffer entries kept for each class, a class holds at
       most 3 credits, which covers three quarters of the 4-cycle loop. One
       bank alone then fills three quarters of a lane.
     - serious
     - 5 buffer entries per bank and lane, at most 4 per class, built in
       both revisions. The loop came out at five cycles, which the base
       covers with its 5 credits. In the final drop a copy whose class has
       nothing waiting in the lane buffer is granted from the replication's
       input register, so the loop is four cycles and the 4 credits of a
       class cover it (S7). A sixth entry would have cost about 2,000
       flip-flops.
     - onebank (base and final drop: 1.000 copies per lane and cycle), and
       final (``make bench-final``), with 0.250 on the held lane.
   * - S7
     - Final drop. The replication's outline goal is 383.616 x 54.0 um,
       where the base netlist takes 51% by the outline-fit check (the
       layout keeps 71.28 um, S8). The final
       drop's first synthesis added 2,788 um2 of cells and came to 64.5%,
       against its 57%. Most of the step was in the lane arbiters, with a
       head word and an entry-pointer lookup for each of eight candidates,
       and in the lane buffers, with an order and a head word per class.
     - serious
     - Final drop only. The arbiter grants on the heads' port fields. The
       granted buffer registers a one-hot read of its slot and in the next
       cycle drives the slot's word, which the arbiter ORs over the four
       banks and writes into the port queue with one entry-pointer lookup
       per lane and no write register. Each class keeps its waiting copies
       in a ring of 4, its credits. The fill counts of the drain and the
       arbiter are replaced by the difference of the write and read
       pointers. A copy whose class has nothing waiting is granted from
       the input register, which closes S6 and leaves the round latency one
       cycle shorter.
     - Synthesis of both revisions and the outline-fit check in the 54.0 um
       outline, before layout: final drop 54.3%, or 55.3% if the write
       register has to return for timing, and 41.0% in the 71.28 um outline
       of the layout. The base netlist is unchanged.
       Every run of ``make bench-final`` passes (round latency 11 cycles).
       Open: timing after layout, above all the path from the lane buffers
       to the port queue SRAMs.
   * - S8
     - The specification's 51% base utilization gives the strip 383.616 x
       54.0 um. Its eight queue memories, 33.6 um tall in one row, then
       block M1 to M4 over 62% of the height, and the west banks' lane
       copies, the queue writes and the 688 egress bits cross that row in
       two bands of 10.2 um. The 688 egress pins no longer fit one M4 edge
       at two tracks apart.
     - serious
     - Egress pins shared between M4 and M6 fit (780 free tracks at
       54.0 um). The routing does not: every trial left 36% to 56% of the
       die over what detailed routing can fill, against 16% at 71.28 um. The
       strip keeps 71.28 um and the die its 406.62 um height, and both
       outline goals stay open. Meeting them needs another placement of the
       queue memories relative to the lane pins.
     - Layout run 38 (``runs/run38_strip_outline.rst``); the open items.
   * - S9
     - The top's tree builder balances the top's registers against each
       partition's latest register, so the top's registers were clocked 31
       to 44 ps (SS) after the banks' register mean and 64 to 81 ps after
       the strip's. Port budgets count from each level's own mean, so the
       top's sign-off passed while flat timing of the die missed by 51.5 ps
       (setup, egress outputs) and 33.0 ps (hold, ingress inputs), and the
       paths from the partitions into the top relied on the late registers.
       Worked through after its first layout run, the first fix measured each
       partition's latency with an ideal clock at its pin (12 ps short
       behind a small buffer), aligned each partition alone rather than the
       die's mean, and could step past its aim.
     - serious
     - Each partition's views session writes its register latency at pin
       slews of 0 to 120 ps. After the top's tree is built, the flow
       delays each partition's clock pin (a buffer at the pin, smaller ones
       in front) until its register mean meets the top's at SS and FF,
       within 15 ps, reads the latency at the pin's own slew, and reports
       the die's weighted mean. The partition budgets assume no offset; the
       remainder comes out of the top's route share. The die's own ports
       are repaired at the top with margins for flat timing's reference (5
       ps of hold at the inputs, 35 ps of setup at the outputs).
     - Flat timing across the levels (``make flat-timing-routed``; run 46:
       setup +7.1 ps, hold +16.4 ps at SS and +8.6 ps at FF in func mode)
       and the top's sign-off; the clock plan's report in the top's clock
       tree log (``runs/run39_clock_plan.rst``).

