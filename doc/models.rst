.. ===========================================================================
.. models.rst : Murphi models of the barrier protocol and bank
.. ===========================================================================

=====================================
Miltenberg-CRE protocol models
=====================================

The barrier protocol and the bank pipeline are checked with two Murphi
models before their RTL is written. The models are explored exhaustively
with rumur at the smallest sizes at which requests collide. The first model
follows the messages between peer nodes and one bank. The second follows the
bank cycle by cycle, from the input FIFO through the counting pipeline to the
job table and the copy lanes. Both run with ``make model`` (section 4).

1. Barrier protocol model
=========================

1.1 Contents
------------

``murphi/barrier_protocol.m`` holds one bank with its groups, the peer nodes
of every group, and the replication between them. A peer sends the
notification of round 0 of its epoch, waits for a copy, answers a round
notify for round ``r`` with its notification of round ``r``, and on a release
starts the next epoch with round 0. The bank counts arrivals per round
whatever their epoch inside the window ``E`` or ``E + 1``, records up to two
completions per round, issues round ``c`` when it holds a completion and
every copy of the previous issue has been accepted, and advances after the
last accept (interface datasheet, sections 3.2 and 3.3). Every copy is
written into a lane, and the lane writes its oldest copy into the port queue
of its peer and returns an accept. The bank charges each accept to the group
at the head of its tag FIFO.

Notifications from different peers are delivered in any order. A message
that the receiving state does not expect stops the run with an error, and a
notification dropped by the epoch window counts as such a message.

The sizes of the model are listed below.

=================== ======= ==============================================
Parameter           Value   Note
=================== ======= ==============================================
``PEERS``           2       notifying peers per group, expected arrivals 2
``GROUPS``          2       groups of one bank, sharing the lane
``ROUNDS``          2       rounds per epoch
``EPOCHS``          4       epoch counter modulo 4
``PORT_DEPTH``      1       copies per port queue
``LANE_DEPTH``      4       copies in flight on the lane
=================== ======= ==============================================

1.2 What is left out
--------------------

The model has one bank and one lane for all ports. It has no credits, no
multicast, no class and no reset, and the replication writes a copy as soon
as its port queue has space. Headers are fixed: every group is enabled, its
bitmaps name every peer and its expected count equals the number of peers.
Header and bitmap writes, disabling a group and the drop path for disabled
groups or rounds out of range are not modelled.

1.3 Properties
--------------

The model checks the properties below.

=============================== =============================================
Property                        How it is checked
=============================== =============================================
no completion lost              error on a dropped notification or a third
                                completion, invariant of at most one held
                                completion per round
no double issue                 each issue consumes one completion, which must
                                carry the current epoch
rounds in order                 each issue follows the previous one in round
                                and epoch
release after the last round    a peer takes a release only after the round
                                notify of the last round
accepts charged correctly       each accept matches the group, epoch and kind
                                of the issue it is charged to
no deadlock                     no state without an enabled rule, and every
                                group can always reach epoch 2 and epoch 0
=============================== =============================================

Three cover points make sure the collisions are reached: a notification of
``E + 1`` counted before the release is accepted, a round completing while
the previous issue is outstanding, and copies of both groups in the lane.
Rumur reports a cover point that is never hit as an error.

1.4 Results
-----------

The model explores 75 792 states and fires 242 984 rules in 2 s with two
threads, and finds no error. Two larger configurations were run once by hand
and not in ``make model``. The results are listed below.

================================= ============ ========
Configuration                     States       Time
================================= ============ ========
as in 1.1                         75 792       2 s
3 rounds, port queues of 2        218 608      6 s
3 peers, port queues of 2         2 139 456    82 s
================================= ============ ========

2. Bank pipeline model
======================

2.1 Contents
------------

``murphi/bank_pipeline.m`` advances the whole bank by one clock cycle in each
rule. It holds the stages below.

============ ===============================================================
Stage        Content
============ ===============================================================
top side     registered copy of ``notify_ready``, output register of the top
B0           registered ready, input register, four-entry FIFO
B1           flags read of the word's group (header fixed)
B2           bypass, increment and completion test
B3           flags write and completion event
scheduler    per group the current round, two held completions and the busy
             bit, the registered ready set and the picker
job table    two entries with state, group, barrier bit, unsent lanes and
             outstanding accepts
lanes        credits, tag FIFO with barrier bit, copies in flight
============ ===============================================================

The flags SRAM has one read and one write port, and a read in the cycle of a
write to the same group returns the old word. B2 takes the newest of the B3
write register, the word written in the previous cycle and the SRAM word, in
that order. B1 to B3 never stall. The only stalls are a table access, which
takes the B0 issue slot for one cycle, and a descriptor at the FIFO head that
finds no free job entry. A barrier job is allocated at pick and freed at its
last accept. A multicast job is reserved when the descriptor leaves B0 and is
freed at its last emission. The oldest queued job sends one copy per lane and
cycle against a credit. Accepts of a lane return in copy order, at the
earliest two cycles after the copy and at any later cycle.

In every cycle the top may send a notification for any group and round or a
descriptor, a table access may take the B0 slot, each lane may return an
accept, and the picker chooses any ready group or waiting multicast job. The
picker is therefore checked for every arbitration order.

The sizes of the model are listed below.

=================== ======= ==============================================
Parameter           Value   Note
=================== ======= ==============================================
``GROUPS``          2
``ROUNDS``          2
``EXPECTED``        2       counts modulo 2
``LANES``           2       one port per lane
``CREDITS``         2       per lane (5 in the design)
``JOBS``            2       job entries (16 in the design)
``FIFO_DEPTH``      4       as in the design
``NOTIFY_BUDGET``   4       notifications per run
``DESC_BUDGET``     1       descriptors per run
=================== ======= ==============================================

The bitmaps are fixed so that group 0 sends on both lanes in round 0 and on
lane 0 in round 1, and group 1 sends on lane 1 in round 0 and has an empty
bitmap in round 1. Descriptors send on both lanes.

2.2 What is left out
--------------------

Epochs, the epoch window and the drop path are left to the barrier protocol
model. Table accesses are bubbles without content, so header and bitmap
writes, enabling and disabling a group and group state reads are not
modelled. The replication is reduced to in-order accepts per lane. Reset,
the class of the final drop, overflow reporting beyond the budget and the
statistics counters are not modelled. Credits, job entries and the traffic of
a run are cut down as in 2.1, so a longer run of the design can reach states
that the model does not.

2.3 Properties
--------------

The model checks the properties below.

=============================== =============================================
Property                        How it is checked
=============================== =============================================
every notification counted once B3 compares its word and completion flag with
                                a reference count, and the flags always equal
                                the reference
completion events in order      each pick takes the round after the previous
                                pick of the group
no double issue                 a pick needs a held completion and an idle
                                group, and each group has at most one job
job ownership                   an accept is charged only to a barrier job
                                whose current owner sent the copy
credits                         credits plus copies in flight equal 2 per lane
no FIFO overflow                assertion at the FIFO write
no deadlock                     Murphi stuttering deadlock, with the drained
                                bank at the end of the budget excluded
=============================== =============================================

Nine cover points make sure the collisions are reached. They include a
job-done and a completion of one group in one cycle, a pick and a completion
of one group in one cycle, two held completions, a previous-cycle bypass that
differs from the SRAM word, a full input FIFO, two accepts of one job in one
cycle, a multicast accept after its entry went to a barrier job, a descriptor
losing the last free entry to a pick, and an issue with an empty bitmap.

2.4 Results
-----------

The model explores 915 540 states and fires 3 873 600 rules in 46 s to 49 s
with two threads, and finds no error. Deadlock detection and liveness were
each seen to fail once on a broken copy (a multicast entry never freed, a
peer that ignores its release, an impossible liveness goal).

3. Decisions
============

The following points are not fixed by the interface datasheet or the
partition interfaces. The models take the choice given here, and each choice
should be stated in the specification. The ones marked with a test in
section 5 fail without it.

#. The traffic channel is credit-like. The top launches a word only in a
   cycle in which its registered copy of ``notify_ready`` is high, and the
   bank takes every word launched. The bank's ready is registered from the
   next state and is high while the FIFO, the input register, the word in
   the top's output register and the previous ready add up to less than 4.
   Partition interfaces, section 1.1, should say this instead of a
   valid-and-ready transfer, since a transfer judged at the bank's port
   cannot be held correctly by a top that sees ready one cycle late.
#. The previous-write register holds only the word written in the
   immediately preceding cycle and is cleared in a cycle without a write.
   The B3 register has priority over it.
#. B1 to B3 never stall. A table access takes the B0 issue slot, so its
   bubble passes through the pipeline like a word.
#. The group state takes, in one cycle, the pick (one completion consumed and
   the group busy, or an immediate advance when the bitmap is empty), the
   completion event from B3 and the job-done from the last accept. The ready
   set is registered from this merged next state.
#. When the picker and a descriptor at B0 both need a free entry in one
   cycle, the picker takes the lowest free entry and B0 the next. With one
   free entry the pick wins and the descriptor waits. An entry freed in a
   cycle can be allocated from the next cycle.
#. An issue with an empty bitmap allocates no job entry.
#. Jobs send in the order in which they were picked, so copies of one bank
   to one port keep issue order.
#. With peers that follow the protocol and an expected count equal to the
   number of notifying peers, a round never holds more than one completion
   and no notification falls outside ``E`` or ``E + 1``. The second held
   completion is reached only when the expected count is below the number of
   notifiers or notifications are repeated. The interface datasheet,
   section 3.2, could say so.

4. Running
==========

``make model`` needs the Debian package rumur. It generates the C verifier of
each model, compiles it with ``gcc -O2 -mcx16`` and runs it with two threads
and a limit of 300 s. A model fails on any error, deadlock, unmet liveness
goal, missed cover point or time-out. ``make model-selftest`` turns each
option of section 5 off in turn and passes only when the model then fails
with the expected message. Neither target runs in CI.

5. Findings and bench tests
===========================

Each option below is a design choice that the models keep on. With the
option off, the model gives the counterexample described, and each
counterexample is proposed as a test of the bench run named.

=================== ============================================ ==========
Option off          Counterexample                               Bench run
=================== ============================================ ==========
``NEXT_EPOCH``      Round 1 completes and the release goes to    rounds
                    both peers. Peer 0 takes its release and
                    sends round 0 of epoch 1 while the release
                    to peer 1 is still in the lane, so the
                    notification arrives in epoch 0 and is
                    dropped. The barrier then never completes.
``LANE_IN_ORDER``   Both groups issue round 0 to both peers. The starve
                    lane writes group 1's copy to peer 1 first,
                    and its accept is charged to group 0's
                    issue at the head of the tag FIFO.
``PREV_BYPASS``     Two notifications of one group and round     rounds
                    reach B1 two cycles apart. The second reads
                    the flags in the cycle of the first's write,
                    gets the old word and misses the completion.
``READY_LOOP``      Four notifications and a descriptor are      stall
                    sent back to back while table accesses hold
                    B0 for four cycles. Ready counted only the
                    FIFO and input register, so the fifth word
                    is written into a full FIFO.
``BARRIER_BIT``     A descriptor's job sends on both lanes and   multicast
                    is freed at its last emission. The accept of
                    its lane 1 copy is then charged to the freed
                    entry, which a later barrier job may own.
``READY_NEXT``      Two notifications complete round 0 of group  rounds
                    0. The picker issues it, and the ready set,
                    registered from the state before the pick,
                    offers the group again in the next cycle,
                    which issues round 0 a second time.
=================== ============================================ ==========

The proposed tests are as follows.

#. rounds, next epoch. A two-round group on two ports, with the credits of
   the second port held back until the first port's peer has sent round 0 of
   the next epoch. The notification must be counted without a drop, and
   round 0 of the next epoch must issue once the held credits return.
#. starve, shared lane. Two groups on two ports of one egress link, the
   first port starved. The second group's copies wait behind the starved
   copy, and both groups advance correctly once credits return.
#. rounds, repeat spacing. Notifications of one group and round arriving 1,
   2 and 3 cycles apart on one bank, with expected counts of 2 and 3. Every
   completion must issue, and ``NOTIFY_COUNT`` must match.
#. stall, input loop. Back-to-back traffic into a bank whose input is held by
   descriptors waiting for job entries behind a starved port. No word may be
   lost or counted twice once the port's credits return.
#. multicast, entry reuse. A descriptor followed at once by a barrier
   completion on a bank whose job table is one entry short of full, with the
   multicast accepts delayed. The barrier group must stay busy until its own
   copies are accepted.
#. rounds, single issue. One completion of a group, then idle. Exactly one
   copy per port must be sent, and the group state must show the next round.
