.. ===========================================================================
.. specification.rst : architecture, floorplan and budgets of Miltenberg-CRE
.. ===========================================================================

=====================================
Miltenberg-CRE specification
=====================================

Miltenberg-CRE counts barrier notifications and replicates copies for a
64-port switch. Four ingress links bring notifications and multicast
descriptors. A distributor in the top level sends each group to one of four
bank partitions, which hold the group's round counts, its round scheduler and
its copy generator. Copies leave each bank on copy lanes, are arbitrated by
the replication partition into per-port queues, and drain on eight
credit-based egress links. The core runs at 1.25 GHz (0.8 ns) in ASAP7.
Registers are reached over APB at 100 MHz, asynchronous to the core.

What is seen at the ports and registers is given in the *Miltenberg-CRE
interface datasheet*, and the signals between the levels in *Partition
interfaces*. This document gives the structure behind them, with its
floorplan, clocking and budgets.

The sizing parameter is ``COPY_LANES`` (``L``), planned at 8 and accepted at
4 or 2. Lane ``j`` serves every egress link ``k`` with ``k mod L = j``.
Figures below are for ``L = 8``.

1. Levels and units
===================

The block has three levels. The bank is one hardened design placed four
times (``u_bank0`` to ``u_bank3``). Level names are also the module names and
the sign-off names. The levels and their units are listed below.

=================== ========= ============ ============ ==================================================
Level               Instances Cells, base  Cells, final Units
=================== ========= ============ ============ ==================================================
``cre_top``         1         33,000       33,000       ingress ports (4) with a word pool each,
                                                        distributor, APB register block,
                                                        register bridge, reset synchronizers, counters
                                                        and interrupt
``cre_bank``        4         44,000       47,000       bank input, notification pipeline, scheduler,
                                                        bitmap read with round mux, job table, copy
                                                        generator, job accounting, bank status
``cre_replication`` 1         63,500       71,000       lane input buffers (5 entries per bank and lane),
                                                        lane arbiters (L), port queues (8 links), egress
                                                        drains (8 links), credit and sent counters
Total                         272,500      292,000
=================== ========= ============ ============ ==================================================

The final-drop counts are estimates. The base counts scale them by the
utilization window of each level (59% to 63% for the bank, 51% to 57% for
the replication), which gives about 270,000 cells in all. The first synthesis
of both revisions replaces these estimates, and ``L`` is then set to the
value whose counts come nearest them.

2. Memories
===========

The block holds 52 macros from the ASAP7 platform of the installed flow.
Each sits behind a wrapper (``cre_sram_256x64``, ``cre_sram_128x64_2p``),
and the project keeps its own behavioural model of each macro. The memories
are listed below.

============ ==================== ======== ===== ==============================================
Memory       Macro                Per bank Total Content
============ ==================== ======== ===== ==============================================
Header       fakeram_256x64       1        4     per group: enable, rounds, expected arrivals
                                                 of each round, class, epoch
Bitmap       fakeram_256x64       8        32    per group and slot: 64-bit peer-port bitmap
Flags        fakeregfile_128x64   2        8     per group: eight 8-bit arrival counts, with
                                                 bit 7 of the bank's group index selecting
                                                 the macro
Port queue   fakeregfile_128x64   --       8     per egress link: 8 ports of 16 copies
============ ==================== ======== ===== ==============================================

The macro figures used in this document are given below. The views are
typical-only, so every timing figure through a macro is an estimate and
carries a 10% derate.

==================== ================ =============== ============= =================
Macro                Size (um)        Clock to output Input setup   Static power
==================== ================ =============== ============= =================
fakeram_256x64       16.72 x 42.0     218 ps          50 ps         3 mW
fakeregfile_128x64   8.36 x 33.6      218 ps          50 ps         4 mW
==================== ================ =============== ============= =================

Every macro pin lies on M4 at one vertical side (the west side in R0).

3. Data flow
============

A notification names a group, a round and an epoch, and increments that
round's arrival count. When the current round's count reaches its expected
arrivals and every copy of the group's previous issue has been accepted, the
scheduler issues the copies of slot ``c``. They notify round ``c + 1``, or
carry the release after the last round. After the release is accepted the
group returns to round 0 with the next epoch. A multicast descriptor names a
group, a bitmap slot and a payload, and is copied to that bitmap without
counting.

3.1 Ingress and distributor
---------------------------

Each ingress link keeps a pool of 16 entries shared by its four banks.
Three entries hold a whole word and thirteen the 13 bits that a
notification needs (round, epoch and group bits 9:2), since the group's
bits 1:0 name the bank and a notification's payload is ignored. A word
lands in a free entry chosen ahead of it, and in the next cycle it is
linked, in arrival order, to a list of its bank behind that bank's head
register, or loaded straight into an empty head. Words with a reserved
opcode are dropped at decode. Per bank, the distributor picks one of the
four link heads round-robin and registers the word onto the bank's traffic
channel. The link's ready is registered, and the kind of the next word is
not known, so it is set while a whole entry is free beside the one that a
word of the current cycle may take. A bank that stalls therefore holds
back a link only once the link's whole entries are taken, by three of its
descriptors or, with notifications, once the pool is full. With each link
sending to banks in turn every bank takes one word per cycle. With four
saturated links and uniform groups the lowest bank takes about 0.96
notifications per cycle, and about 0.86 descriptors per cycle when the
links send descriptors alone, because a descriptor can wait only in its
link's three whole entries.

Table accesses from the register bridge use the bank's second input channel
and are sent ahead of traffic. Bank status and events return to the top,
which keeps the counters and ``INT_STATUS``.

3.2 Bank pipeline
-----------------

The bank takes one notification or descriptor per cycle, repeat
notifications for one group included. The pipeline stages are listed below.

===== =============================================================================
Stage Work
===== =============================================================================
B0    input FIFO of 4 entries for the registered ready loop, and decode
B1    read the header and flags words of the group
B2    flags bypass, count select, increment and completion test, in one cycle
B3    write the flags word, and send the completion event to the scheduler
===== =============================================================================

The flags SRAM returns the old word when a word is read in the cycle it is
written. B2 therefore takes the newest of three words: the SRAM word, the B3
write register, and a register holding the word written in the previous
cycle. A completed round's count is cleared in the same write. Header fields
(enable, rounds, expected arrivals, class) come from the header word read in
B1, and the group's epoch from the scheduler.

A table access takes the place of one traffic word in B1. A header access
uses the header SRAM, a bitmap access uses its slot's bitmap SRAM in that
cycle, and a group state read takes the scheduler's registers and the header
word. A header write passes B3 and updates the scheduler's copy of the
header fields. Table accesses are served while the flags clear runs after
reset, so the bound of 64 cycles holds then too. An enabling header write
then leaves its flags word to the clear.

The bank stalls in the cases listed below, and in no other. A repeat
notification takes no stall.

======================== ===================================================== ==================
Stalled                  Condition                                             Length
======================== ===================================================== ==================
traffic channel at B0    flags clear after the core reset                      128 cycles
traffic channel at B0    a table access in B1                                  1 cycle
traffic channel at B0    a descriptor leaving B0 finds no free job entry       until an entry frees
picker                   job table full                                        until an entry frees
picker                   a bitmap table access in the cycle of its read        1 cycle
lane ``j``               no credit                                             until an accept returns
======================== ===================================================== ==================

3.3 Scheduler
-------------

The scheduler keeps each group's state in flip-flops, with the fields below
(28 bits, 7,168 flip-flops per bank).

================ ==== ============================================================
Field            Bits Meaning
================ ==== ============================================================
loaded           1    the header fields below are valid, cleared by the core reset
rounds           3    number of rounds minus one, from the header
class            1    from the header (final drop)
epoch            2    ``E``, loaded from the header at enable, advanced at release
current round    3    ``c``
busy             1    a barrier issue has copies outstanding
ready            1    not busy, and a completion of the current round is recorded
completions      16   recorded completions, 2 bits per round (0 to 2)
================ ==== ============================================================

The header fields ride on each completion event and on each header write as
it passes B3. Until a group is loaded, the notification pipeline takes its
epoch from the header word, and a group state read does the same. The core
reset therefore needs no sweep of the header SRAM, and every group starts
with the epoch of its header.

The scheduler accepts one completion event and one job done per cycle. Both
can name the same group, and are then merged. A group that is not busy and
holds a completion of its current round is set in the 256-bit ready set
formed by the ready fields. The header's enable plays no part, so a disabled
group still issues the completions that it has recorded, and its round and
epoch advance as each job is done. A round-robin picker issues one group per
cycle while the job table has a free entry. A pick that is not taken is held
until it is, so that an entry freed in any cycle meets it, and the picker
wins a last free entry over a descriptor. Only a class-0 pick that finds no
class-0 room is given up, so that class 1 goes on. The pick consumes one completion,
sets busy, and marks the job as a release when the current round is the
last. The bitmap of slot ``c`` is read in the next cycle, and the eight-way
round mux selects its word into the job register.

When a barrier job is done, busy is cleared and the round advances to
``c + 1``, or after a release to 0 with epoch ``E + 1``. A job whose bitmap
is zero is done as soon as it is issued.

A multicast job from B3 takes the bitmap read in its cycle, and the picker
uses the cycles that are left. Each input word makes at most one job, so the
read port carries both without loss of rate.

3.4 Job table and copy generator
--------------------------------

The job table has 16 entries, each holding the bitmap, group, slot, epoch,
release and class of one job, the payload of a multicast job, and the count
of its copies not yet accepted. A multicast descriptor reserves its entry as
it leaves B0 and frees it when its last copy is emitted. A descriptor found
disabled in B2 frees its entry at once. A barrier job takes its entry at the
pick and frees it when its last copy is accepted. In a single-bank stream of
descriptors with one copy per lane an entry is held about 12 cycles, so 12
entries carry one descriptor per cycle and 16 leave margin.

The copy generator splits each job's bitmap into ``L`` slices. Lane ``j``
gets the ports of the links that it serves. Each lane takes the jobs in the
order of issue and emits the set bits of its slice, one copy per cycle, while
it holds a credit. A lane with an empty slice passes the job on at once.

Accepts return in order per lane, so a FIFO of job tags per lane (5 entries)
charges each accept to its job. Each tag carries the job index and a barrier
bit. An accept whose tag is a multicast tag returns the credit and charges no
job, because a multicast entry may already hold a barrier job. A barrier job
is done when every copy has been accepted, and only then is the group's busy
flag cleared and its round advanced. Multicast jobs never set busy.

Finished barrier jobs report to the scheduler one per cycle, in turn from
the entry after the last one reported, so no entry waits longer than one
report of each other entry. In the final drop, while a class-0 group is
ready, the last class-0 entry is kept from descriptors for the picker.

3.5 Copy lanes
--------------

Each bank drives ``L`` lanes of ``65 + P`` bits, where ``P = log2(64 / L)``
(valid, the port among the lane's ``64 / L`` ports, and the 64-bit copy).
At ``L = 8`` this is 68 bits per lane, 544 per bank and 2,176 in all. Each
lane returns a 2-bit accept, one bit per class. Both ends of a lane are
registered. In the base revision a copy passes the buffer's order register
before it can be granted, so the credit loop is 5 cycles. The final drop
grants a copy from the input register and has a loop of 4 cycles (section
9.1).

The replication holds 5 buffer entries per bank and lane, and the bank holds
5 credits for them. The 5 credits cover the base revision's loop, so one bank
alone can fill a lane. In the final drop each class holds at most 4 credits,
which cover its loop of 4 cycles.

3.6 Replication and egress
--------------------------

Per lane, an arbiter picks one of the four banks round-robin among those
whose oldest buffered copy targets a queue with space, writes that copy into
the port queue of its link and port, and returns the accept. It fills the low
two bits of the copy's group field with the bank number. Each queue SRAM
takes one write per cycle, so the block queues one copy per lane per cycle.

Per link, the egress drain picks round-robin among the ports that hold a copy
and a credit. The pick is registered, the queue SRAM is read in the next
cycle, and the 80-bit egress word is registered in the cycle after. The link
carries one copy per cycle and takes one credit return per cycle. Each port
has a 5-bit credit counter loaded from ``CREDIT_INIT``.

4. Latency
==========

The requirement is 15 cycles from a notification's ingress transfer to its
first next-round copy written into a port queue, uncontended. The cycles are
spent as listed below, 13 in all, which leaves 2 cycles of margin.

========== ========================================================================
Cycle      Work
========== ========================================================================
1 to 3     ingress landing entry, link to the bank's head register, distributor
           arbitration and register
4 to 7     bank B0 to B3
8 to 10    pick from the ready set, bitmap read, round mux into the job register
11         lane slice pick into the lane output register
12 to 13   replication lane input register, arbitration and queue write
========== ========================================================================

In the final drop the replication writes the queue one cycle earlier
(section 9.1), which leaves 3 cycles of margin.

The testbench sees only ports, so it measures to the first copy's
``egress{k}_valid`` and subtracts the depth from queue write to egress valid.
That depth is fixed at 3 cycles: the drain's registered pick, the queue SRAM
read and the egress register. The planned figure at the ports is
therefore 16 cycles, against a limit of 18.

5. Clocks, resets and modes
===========================

5.1 Clocks and modes
--------------------

The block has two clocks, listed below.

========= ======== =========================== ==========
Clock     Port     Functional                  Scan shift
========= ======== =========================== ==========
``clk``   ``clk``  0.8 ns                      10 ns
``pclk``  ``pclk`` 10 ns, asynchronous to clk  10 ns
========= ======== =========================== ==========

The modes are set by two pins, as listed below.

======= =========== ============= ========================================================
Mode    ``scan_en`` ``test_mode`` Use
======= =========== ============= ========================================================
func    0           0             operation
shift   1           1             scan shift, every clock at 10 ns
======= =========== ============= ========================================================

5.2 Register bridge
-------------------

APB accesses cross to the core through a request and acknowledge handshake
with two-flop synchronizers, held data and a sequence bit, so a stale
acknowledge is dropped. The core side of the bridge is cleared by either
reset, except for one flag that marks a table access outstanding in a bank.
The flag is cleared only by the core reset. While it is set the core side
sends no table access and discards the response when it comes, so the result
of an access abandoned by ``presetn`` is not taken as the result of the next
one.

Two single-bit signals cross the other way through two-flop synchronizers:
the core-in-reset state and ``interrupt``, which is formed in the core domain
from ``INT_STATUS`` and ``INT_ENABLE``.

5.3 Resets
----------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in the top. In ``test_mode`` the synchronizer output follows the
reset pin. Every other flip-flop is reset synchronously, because ASAP7 scan
flip-flops have no asynchronous reset. The core reset passes one more
register after its synchronizer before it fans out to the top's logic and
the partitions, so that the clock gates, which OR the reset into their
enables, see it only from a register of ``clk``. The core logic therefore
enters and leaves reset one cycle after the synchronizer. Partitions take
``rst_n`` as a registered synchronous input.

The outputs listed below are forced low by the asynchronously asserted reset
of their domain, so no port accepts or sends a transfer while the logic
behind it is in reset.

========================== ============= =====================================
Output                     Forced by     Level
========================== ============= =====================================
``ingress{k}_ready``       core reset    top, at the port
``egress{k}_valid``        core reset    top, at the port
``pready``                 APB reset     top, at the port
``notify_ready[1:0]``      bank reset    bank
========================== ============= =====================================

Every clock gate is enabled while its domain is in reset, so gated registers
take their reset. After the core reset the banks clear the flags SRAMs in
128 cycles, writing both macros in parallel, with ``notify_ready[0]`` and
``ingress{k}_ready`` low. Header and bitmap contents are kept.

The core reset alone clears every flip-flop of the ``clk`` domain, so every
notification, descriptor and copy in flight is lost. The APB side sees the
core in reset through a synchronizer and completes an access with an error
while the core is in reset and for up to three ``pclk`` edges after its
synchronizer releases (*Miltenberg-CRE interface datasheet*, section 7.1).
The APB reset alone clears the APB side and the core side of the bridge and
leaves traffic untouched. An access already passed to a bank completes there
and its result is discarded (5.2).

5.4 Minimum reset lengths
-------------------------

Each reset must be held low for at least 40 ns. The length is set by the
largest need below, which is the ``pclk`` domain seeing a core reset.

============= ============================================================== ==========
Reset         Must clear                                                     Needs
============= ============================================================== ==========
``rst_n``     top flip-flops, registered partition inputs and partition      5 ``clk``
              flip-flops (synchronizer, two input registers, one edge)       (4 ns)
``rst_n``     APB side of an access waiting for the core (one ``pclk``       4 ``pclk``
              period of phase, two synchronizer edges, one edge to end the   (40 ns)
              access with an error)
``presetn``   APB side flip-flops (one period of phase, one edge)            2 ``pclk``
                                                                             (20 ns)
``presetn``   core side of the bridge through its ``clk`` synchronizer       3 ``clk``
                                                                             (2.4 ns)
============= ============================================================== ==========

The 40 ns minimum covers four cycles of ``pclk`` and fifty of ``clk``. At
power-up both resets must be asserted, with ``presetn`` asserted before
``rst_n`` is released, since the APB side's request toggle reaches the core
through a synchronizer that only ``presetn`` clears. After that the two
resets may be asserted in any order and overlap in any way.

5.5 Clock gating
----------------

Clock gates use ``cre_clock_gate`` (an ICG with its test enable on
``scan_en``). They are inferred by synthesis on enabled registers and
instantiated for idle units. The caller ORs the in-reset state of its domain
into each enable.

5.6 Clock distribution
----------------------

Each partition builds its own tree of ``clk`` from its pin, and the top's
tree drives the partitions' pins and the top's own registers. Port budgets
(8.3) count from the mean clock arrival of each level's own registers, so
they add up across a boundary only where both levels share that mean. The
top's tree builder balances the top's registers against each partition's
latest register, which clocked them 31 to 44 ps after the banks' register
mean at SS and 64 to 81 ps after the strip's.

The layout flow therefore delays each partition's clock pin, by a buffer
that drives the pin and smaller ones in front of it, until the mean of its
registers meets the mean of the top's own registers at SS and FF. A
partition's register latency is measured in its views session, one corner
per session, at pin slews of 0 to 120 ps, and is read at the slew that the
top's buffer gives. A buffer is added while it brings the larger of the two
offsets down, and the flow stops on an offset over 15 ps. The latencies of
the partitions are given below.

=================== ======== ======== ========== ==========
Partition           SS ps    FF ps    SS, 80 ps  Registers
                    (ideal)  (ideal)  slew
=================== ======== ======== ========== ==========
``cre_bank``        288.0    172.2    303.7      11,809
``cre_replication`` 346.1    200.4    357.9      16,899
=================== ======== ======== ========== ==========

The offsets that remain in layout run 46, the top's register mean less a
partition's, are given below. The die's mean, weighed by registers, lies
1.6 ps (SS) and 2.3 ps (FF) after the top's.

=================== ======== ========
Partition           SS ps    FF ps
=================== ======== ========
``u_bank0``         +2.5     -6.6
``u_bank1``         +7.6     +8.7
``u_bank2``         -6.8     -8.7
``u_bank3``         +3.4     0.0
``u_replication``   +1.6     +13.6
=================== ======== ========

6. Scan
=======

Full scan uses chains of at most 300 flip-flops, one clock each, within one
level. The top keeps its ``clk`` and ``pclk`` flip-flops on separate chains.
The ``pclk`` flip-flops form the top's chain 6 (``scan_in[6]`` to
``scan_out[6]``), which the stitcher keeps on that port pair, so the tester
knows the clock of every scan port.
The final drop's RTL is written under its define before the pins freeze. The
chain count of each level is set from the larger flip-flop count of the two
revisions with 20% spare, that is ``ceil(1.2 x count / 300)`` chains, and
flip-flops are spread evenly over them. The count is then fixed, because
pins may not move.

The chain counts are given below. The defines carry provisional counts until
the first synthesis, and the rows marked there are filled in then.

+----------------------------------+--------------+---------------------+-------------+
| Item                             | ``cre_bank`` | ``cre_replication`` | ``cre_top`` |
+==================================+==============+=====================+=============+
| Provisional chains (defines)     | 48           | 64                  | 24          |
+----------------------------------+--------------+---------------------+-------------+
| Flip-flops these hold with 20%   | 12,000       | 16,000              | 6,000       |
| spare                            |              |                     |             |
+----------------------------------+--------------+---------------------+-------------+
| Flip-flops, base                 | set at the first synthesis                       |
+----------------------------------+--------------------------------------------------+
| Flip-flops, final drop           | set at the first synthesis                       |
+----------------------------------+--------------------------------------------------+
| Chains                           | set at the first synthesis                       |
+----------------------------------+--------------------------------------------------+

The top's ``scan_in`` and ``scan_out`` are each ``CRE_TOP_CHAINS +
4 x CRE_BANK_CHAINS + CRE_REPL_CHAINS`` wide, 280 with the provisional
counts.

7. Floorplan
============

7.1 Outline
-----------

The outline is near-square, 380 um by 370 um. Data flows west to east, and
the replication partition is a strip across the middle, so that every bank
faces it across one channel. The arrangement is shown below.

::

          west edge: ingress                        east edge: egress
        +------+---------------+--+---------------+--+
        |      |  u_bank0  R0  |  |  u_bank1  R0  |  |
        | top  +---------------+--+---------------+  |
        | dist.|          u_replication           |  |
        | APB  +---------------+--+---------------+  |
        |      |  u_bank2  MX  |  |  u_bank3  MX  |  |
        +------+---------------+--+---------------+--+
          south edge: APB, clocks, resets, scan

The outline follows from the partitions, the channels of 12 um and the
top's own area, as shown below.

============ ================================================================ ========
Dimension    Made of                                                          um
============ ================================================================ ========
Height       bank 135 + channel 12 + strip 72 + channel 12 + bank 135 +       370
             south margin 4
Width        west column 30 + bank 165 + channel 12 + bank 165 +              380
             east margin 8
============ ================================================================ ========

The top places its own cells in the west column, the channels and the south
and east margins. Its 33,000 cells at an estimated 0.17 um2 each take about
5,600 um2, which the west column (11,100 um2) holds at about 50%. The
partitions' lower-left corners are given below.

=================== ============= ===========
Instance            Orientation   Corner (um)
=================== ============= ===========
``u_bank0``         R0            (30, 235)
``u_bank1``         R0            (207, 235)
``u_replication``   R0            (30, 151)
``u_bank2``         MX            (30, 4)
``u_bank3``         MX            (207, 4)
=================== ============= ===========

7.2 Partition sizes
-------------------

Partition outlines are sized from estimated cell areas at the base
utilization (59% for the bank, 51% for the replication). The estimate takes
0.17 um2 per cell, about one cell in five being a scan flip-flop of
0.36 um2 and the rest averaging 0.12 um2. These are estimates to be replaced
by the first synthesis. Utilization is the standard-cell area over the core
area left after the macros and their keep-out bands. Each macro keeps a band
of 5 um free on its pin side. The derivation is given below.

======================================= ================= ===================
Item                                    ``cre_bank``      ``cre_replication``
======================================= ================= ===================
Cells, base estimate                    44,000            63,500
Cell area at 0.17 um2                   7,480 um2         10,795 um2
Placeable area at base utilization      12,678 um2        21,167 um2
Macros                                  9 x 702.2 +       8 x 280.9 =
                                        2 x 280.9 =       2,247 um2
                                        6,882 um2
Keep-out bands (5 um on the pin side)   2,226 um2         1,344 um2
Area needed                             21,786 um2        24,758 um2
Fixed side                              135 um (height)   342 um (width)
Other side from area                    161.4 um          72.4 um
Outline                                 165 x 135 um      342 x 72 um
Utilization of the estimate             57%               51%
======================================= ================= ===================

The bank height is three bitmap SRAMs (3 x 42.0 um) and a band of 9 um
along the edge facing the strip, 500 rows of 0.27 um. The bank width is
rounded up to 165 um, which leaves about 2% for the pin band. The strip
spans both bank columns and the channel between them (2 x 165 + 12 um), and
its height of 72 um holds two queue SRAMs stacked (67.2 um).

7.3 Macros in a bank
--------------------

Macros keep R0, MY, MX or R180, never a rotation. Since every macro pin lies
on one vertical side, the 11 macros of a bank are arranged as follows:

* a column of three bitmap SRAMs on the west edge (MY) and another on the
  east edge (R0), reaching down from the outer edge, with their pins facing
  inward
* a row along the outer edge between the columns, holding the header, two
  bitmap and both flags SRAMs, with their pin sides facing sideways and at
  least 5 um free beside each
* the flags SRAMs in the middle of the row, nearest the B2 logic, with the
  header beside them, both mirrored (MY)

The row needs 3 x 16.72 + 2 x 8.36 + 5 x 5 = 91.9 um, and the space between
the columns with their 5 um bands is 121.6 um. The south banks are mirrored
(MX), so their pin edge faces the strip as well.

The queue SRAMs sit at the strip's east end in one row of eight, halfway up
the strip, each with its egress drain in the gap east of it. The row takes
8 x (8.36 + 10.8) = 153 um of the strip.

Register files are placed mirrored (MY) at both levels. The pins of a
register file abut its supply stripes on M4, and in an unmirrored one their
centres fall on M5 tracks. The router then reaches them by vias whose M4
patches touch the stripes, which left 321 markers at one flags SRAM and 5,800
in the queue row (layout run 16). Mirrored, the pins fall between the tracks
and are reached on M4 from outside.

7.4 Pins
--------

Bank signal pins sit on the edge that faces the strip, and a lane's pins sit
at the same offset in every bank. The strip's pins for a bank lie opposite
that bank's pins, so each lane net crosses its channel straight. Ingress pins
are spread on the west edge, egress pins on the east edge at the strip's
height, and APB, clocks, resets and scan on the south edge. The strip's
clock pin is the exception on its own level. It sits in the middle of the
strip's south edge, in the channel between the south banks, because a tree
fed from the west end was 420 ps deep and the derates take a tenth of a
tree's depth from every port path (layout run 16). The pin counts
at ``L = 8`` with the provisional chain counts are given below, with the
share of tracks they take on one layer.

=================== ============= ====== ========= ====================================
Level               Edge          Pins   Length    Share of tracks
=================== ============= ====== ========= ====================================
``cre_bank``        facing strip  813    165 um    24% of M5 (48 nm pitch)
``cre_replication`` north, south  1,120  342 um    16% of M5 each
``cre_replication`` east          688    72 um     46% of M4 (48 nm pitch)
``cre_replication`` west          174    72 um     12% of M4
``cre_top``         west          392    370 um    5% of M4
``cre_top``         east          688    72 um     46% of M4
``cre_top``         south         648    380 um    8% of M5
=================== ============= ====== ========= ====================================

7.5 Layers and power grid
-------------------------

Partitions route and take supplies on M1 to M6, with their supply pins on
M6. The top routes on M1 to M7. Every third M7 track across the whole die is
kept free of the block's shapes, supply included, by routing blockages. With
the M7 pitch of 64 nm the reserved tracks repeat every 192 nm, 1,979 of them
across the 380 um width.

The top's M7 supply straps lie between the reserved tracks, are the block's
supply pins, and join the partitions' M6 straps. A line wider than 32 nm
needs 72 nm spacing on M7 and does not fit beside a reserved track, so the
straps are built from minimum-width lines on the two free tracks of each
group of three.

8. Budgets
==========

8.1 Timing
----------

The timing budgets are given below. Setup is checked at SS (0.63 V, 100 C)
and hold at SS and FF (0.77 V, 0 C), with extracted parasitics.

========================= ===========================================================
Item                      Budget
========================= ===========================================================
Clock uncertainty         setup 3% of the period (24 ps on clk, 300 ps at 10 ns),
                          hold 8 ps
OCV                       5% early and late, 10% on the typical-only macros
SRAM clock to output      218 ps, 240 ps with the derate
SRAM input setup          50 ps, 55 ps with the derate
========================= ===========================================================

The stages that read an SRAM, and the pick, are the tightest in the bank.
Their estimated budgets are given below, at about 27 ps per gate level with
5% OCV on the logic, a register clock to output of 50 ps and a register
setup of 40 ps, after the 24 ps of uncertainty.

================================== ========== ======== ========== ========= =========
Path                               Launch     Levels   Logic      Setup     Slack
================================== ========== ======== ========== ========= =========
B2, flags word to the B3 register  240 ps     15       425 ps     40 ps     71 ps
bitmap word through the round mux  240 ps     3, wire  168 ps     40 ps     328 ps
pick from the registered ready set 50 ps      20       567 ps     40 ps     119 ps
================================== ========== ======== ========== ========= =========

The 15 levels of B2 are the bypass select (2), the round select (3), the
increment (4), the test against the expected count (4) and the merge into
the word (2). The expected count is selected from the header word in
parallel with the count.

8.2 Block ports
---------------

The budgets at the block's ports are given below. Inputs are driven by a
BUFx4_ASAP7_75t_R and outputs are loaded with 10 fF.

================================== ====== ============= ==================
Ports                              Mode   Input delay   Output delay
================================== ====== ============= ==================
``ingress{k}_valid``, ``_data``    func   400 ps
``ingress{k}_ready``               func                 440 ps
``egress{k}_valid``, ``_data``     func                 440 ps
``egress{k}_credit_*``             func   360 ps
APB ports and ``interrupt``        func   4 ns          4 ns
every port                         shift  4 ns          4 ns
================================== ====== ============= ==================

8.3 Partition ports
-------------------

Every signal between levels is registered on both sides. The partition
budgets are set from the floorplan. A lane net crosses a 12 um channel
straight, and the longest top-level route, from the distributor in the west
column to the east banks, is about 350 um. With the kit's wire figures of
about 32 ohm/um and 0.17 fF/um, that route takes about 150 ps with
repeaters. The budgets below leave 296 ps inside each partition and 184 ps
for the top's route.

============================================= ============= ============== ===============
Partition ports                               Input delay   Output delay   Clock offset
                                                                           assumed
============================================= ============= ============== ===============
bank and replication, between levels          480 ps        480 ps         0 ps
replication ``egress{k}_valid``, ``_data``                  480 ps         0 ps
replication ``egress{k}_credit_*``            400 ps                       0 ps
============================================= ============= ============== ===============

The replication's egress budget adds 40 ps of route across the east margin
to the block's 440 ps. The credit returns are registered at the block's
ports in the top and reach the replication from those registers, whose
clock-to-output and route the 400 ps cover.

Every budget above assumes that the two levels of a path share one mean
clock arrival (5.6). The offset that the clock plan leaves on placement
wires, at most 15 ps, comes out of the top's 184 ps of route. The block's own port budgets (8.2)
count from a register near the die's mean in flat timing, which shares
only the root of the tree with the top's port registers, so the derates
leave those paths less room than at the top alone. The top's layout
therefore repairs hold at its clocked inputs against an arrival 5 ps
earlier, and setup at its clocked outputs against an output delay 35 ps
longer, than these budgets give. In the final drop the routed top's
registers came 34 ps (FF) after the die's mean, so its late changes delay
three banks' clock pins, build the clocked input paths from SLVT cells and
repair their hold, and that of ``scan_in``, from the die's mean itself.
The flat timing check across the hierarchy confirms the budgets after
routing.

8.4 Power, area and threshold voltage
-------------------------------------

The remaining budgets are given below.

========================= ===========================================================
Item                      Budget
========================= ===========================================================
Static IR drop            1.5% in the top plus 1.5% in a partition, per rail
Macro power               3 mW per 256x64 and 4 mW per 128x64 macro: 35 mW per bank,
                          32 mW in the replication, 172 mW in all
Utilization, base         bank 59%, replication 51%, fixing the outlines
Utilization, final drop   bank at most 63%, replication at most 57%
SLVT cells                at most 28% of cells
========================= ===========================================================

The static IR drop of a partition adds to that of the top, so the 3% per
rail is split evenly between the levels. Standard-cell power is taken from
the activity of the sustained workload run.

9. Final drop
=============

The final drop adds a strict-priority class for barrier traffic, as given in
the *Miltenberg-CRE interface datasheet*, section 9. It adds:

* a class bit in each header, and a ready set per class in the scheduler
* the class in bit 63 of each copy
* a copy queue and a job-tag FIFO per lane and class in the bank, with
  accepts in order per lane and class
* lane credits per class, at most 4 of a lane's 5 per class
* port queues split into 8 and 8 copies per port
* lane arbiters, lane emitters and egress drains that grant class 1 except at
  every eighth grant, which goes to class 0 when it has a copy waiting
* credit counters per port and class on the egress links
* 4 of the 16 job entries kept for class 1, so class-0 jobs hold at most 12

The picker applies the same grant rule to the two ready sets. A
descriptor's job entry is counted in the class that the scheduler holds for
the group as it leaves B0 (class 0 for a group not yet loaded), since the
header word is read only in B1. Its copies carry the class of the header.

Both revisions hold 5 buffer entries per bank and lane, 5 credits per lane
and job tags with the barrier bit, and the base has the class fields and
pins, tied off. With at most 4 per class, each class alone can fill a lane
from one bank. The final drop may add at most 4 points of utilization to a
bank and 6 to the replication, which both revisions' synthesis must show
before the outlines freeze. Both revisions build from one
source tree and differ by the define ``CRE_FINAL_DROP``. Outlines, pins,
macro placement and the power grid are the same in both. The sustained
workload must show per-class copy rates of seven to one within 2%.

9.1 Lane buffers of the final drop
----------------------------------

In the final drop each lane buffer keeps, for each class, the port field and
slot number of its waiting copies in a ring of 4 entries. A class never holds
more than its 4 credits, so the ring cannot overflow. A copy in the input
register whose class has no copy waiting is offered to the lane arbiter in
the cycle it arrives. It is written into its slot in that cycle as well, and
joins the ring of its class only if it is not granted.

The arbiter grants from the port fields alone. The granted buffer releases
the slot at once and registers a one-hot read select, and in the next cycle
it drives the slot's word while the other buffers of the lane drive zero.
The arbiter ORs the four words, inserts the bank number and writes the port
queue in that cycle, taking the queue's entry pointer at the same time. No
write register is kept. A released slot can be written again at the end of
the next cycle at the earliest, after its read. The fill of a port queue is
the difference of its write pointer in the lane arbiter and its read pointer
in the drain, each one bit wider than an entry number, so neither keeps a
count of its own.

The cycles of a copy whose class has nothing waiting are listed below,
counted from the cycle in which the bank's lane emitter sends it.

===== ======================================================================
Cycle Work
===== ======================================================================
0     lane emitter, into the bank's lane output register
1     lane wires, into the replication's input register
2     grant from the input register, slot write, into the accept register
3     slot read and port queue write, accept counted at the bank
4     the freed credit can be spent
===== ======================================================================

The credit loop is therefore 4 cycles. One class alone from one bank fills a
lane with its 4 credits, and a class left with the fifth credit, while the
other class holds 4 entries of the lane, carries one copy in 4 cycles. The
queue write comes one cycle earlier than in the base revision. A copy that
waits in its ring is written one cycle after its grant.

10. Protocol decisions
======================

The decisions below close cases that the bare data flow leaves open.

10.1 Arrivals of the next epoch
-------------------------------

A notification whose epoch is ``E`` or ``E + 1`` is counted in its round,
whatever its epoch. Senders that have seen the release start the next epoch
while the release is still waiting for credits at slower ports. Dropping
their notifications would lose them, and stalling them would block the bank.

10.2 Recorded completions
-------------------------

Each round holds up to two recorded completions, so a completion that comes
early is kept until the group reaches that round. A third is dropped and sets
``INT_STATUS.OVERFLOW``. Within the epoch window it can only come from more
notifications than the header expects.

10.3 Bitmap table access and the picker
---------------------------------------

A bitmap table access uses its single-port SRAM in its B1 cycle, and the
picker's bitmap read waits one cycle when it falls on that cycle. One APB
access makes at most one table access, so the picker loses at most one cycle
in each.

10.4 Enabling a group
---------------------

A header write that enables a disabled group clears the group's arrival
counts (the flags word is written with zero as the write passes B3), its
recorded completions and its current round, and loads its epoch from the
header. A group disabled in the middle of a barrier would otherwise keep its
old counts and complete early when it is used again.

10.5 Starved ports
------------------

A port that returns no credits fills its queue, then the lane buffers of its
lane, then the job table of every bank that sends to it. Ports on other
lanes keep their rate only until a bank's job table is full of jobs that
wait for the starved port. In the final drop, class-0 jobs can fill at most
12 entries, so class-1 barriers go on. Two limits remain there. While a
bank's class-0 copies hold 4 buffer entries of a lane, that bank sends class 1
on the lane at one copy per four cycles. A class-0 descriptor waiting for an
entry still stalls the bank's input, and with it class-1 notifications.

11. Model checking
==================

The models of the barrier protocol and of the bank pipeline, their results
and what they leave out are given in *Model checking of the barrier protocol
and bank pipeline*.
