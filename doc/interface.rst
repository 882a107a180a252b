.. ===========================================================================
.. interface.rst : ports, formats and registers of Miltenberg-CRE
.. ===========================================================================

=====================================
Miltenberg-CRE interface datasheet
=====================================

Miltenberg-CRE counts barrier notifications and replicates copies for a
64-port switch. Notifications and multicast descriptors arrive on four
ingress links, and copies leave on eight credit-based egress links of eight
ports each. Registers are reached over APB. This document gives everything
that is visible at the block's ports and registers. Where two requests can
meet on one address or resource it states the outcome, or that the order is
free.

Port ``p`` of the switch (0 to 63) is port ``p mod 8`` of egress link
``p / 8``. Group ``g`` (0 to 1023) is served by bank ``g mod 4``.

The block is built in two revisions from one source tree. The base revision
is the default. The final drop is built with the define ``CRE_FINAL_DROP``
and adds a priority class (section 9). Both revisions have the same ports.

1. Ports
========

The ports of ``cre_top`` are listed below. Directions are from the block.

========================== ===== ======= =========================================
Port                       Dir   Width   Description
========================== ===== ======= =========================================
``clk``                    in    1       core clock, 1.25 GHz
``rst_n``                  in    1       core reset, active low
``ingress{k}_valid``       in    1       ingress link k (k = 0 to 3) word valid
``ingress{k}_ready``       out   1       ingress link k ready
``ingress{k}_data``        in    96      ingress word (section 2)
``egress{k}_valid``        out   1       egress link k (k = 0 to 7) word valid
``egress{k}_data``         out   80      egress word (section 4)
``egress{k}_credit_valid`` in    1       one credit returned on link k
``egress{k}_credit_port``  in    3       port within link k of the credit
``egress{k}_credit_class`` in    1       class of the credit (final drop only)
``pclk``                   in    1       APB clock, 100 MHz, asynchronous to clk
``presetn``                in    1       APB reset, active low
``psel``                   in    1       APB select
``penable``                in    1       APB enable
``pwrite``                 in    1       APB write
``paddr``                  in    12      APB byte address
``pwdata``                 in    32      APB write data
``prdata``                 out   32      APB read data
``pready``                 out   1       APB ready
``pslverr``                out   1       APB error
``interrupt``              out   1       level interrupt, in the pclk domain
``scan_en``                in    1       scan shift enable
``test_mode``              in    1       test mode (clock gates and resets under test control)
``scan_in``                in    N       scan chain inputs
``scan_out``               out   N       scan chain outputs
========================== ===== ======= =========================================

Ingress and egress ports are synchronous to ``clk``. APB ports and
``interrupt`` are synchronous to ``pclk``. ``scan_in`` and ``scan_out`` are
used in scan shift mode only. Chain 6 (``scan_in[6]`` to ``scan_out[6]``)
holds the flip-flops of the ``pclk`` domain and shifts on ``pclk``. Every
other chain shifts on ``clk``. In functional mode ``scan_in`` is ignored and
``scan_out`` is driven to 0.

Either clock may run below its nominal frequency, in any ratio to the other.
The reset lengths are then counted in cycles of each clock (section 7).

2. Ingress links
================

2.1 Handshake
-------------

A word is transferred on a rising edge of ``clk`` at which both
``ingress{k}_valid`` and ``ingress{k}_ready`` are high. ``ingress{k}_ready``
may be low in any cycle. Once asserted, ``ingress{k}_valid`` and
``ingress{k}_data`` must be held until the transfer. Each link takes one word
per cycle. ``ingress{k}_ready`` is low while ``rst_n`` is low (it falls
asynchronously with ``rst_n``) and stays low until the flags clear after
reset has finished (section 7).

2.2 Ingress word
----------------

The 96-bit ingress word has the fields below.

======== ============= ==========================================================
Bits     Field         Meaning
======== ============= ==========================================================
95:94    opcode        00 notification, 01 multicast descriptor, 10 and 11 reserved
93:61    reserved      ignored
60:58    round / slot  notification: the round it counts for; descriptor: bitmap slot
57:56    epoch         notification: the sender's epoch; descriptor: ignored
55:46    group         group number, 0 to 1023
45:0     payload       descriptor: carried in every copy; notification: ignored
======== ============= ==========================================================

A word with a reserved opcode is accepted and dropped, and sets
``INT_STATUS.OPCODE``.

3. Barrier and multicast function
=================================

3.1 Group tables
----------------

Each group has a header, eight bitmaps (slots 0 to 7) and eight arrival
counts. Header and bitmaps are written by software (section 6.3) and are kept
through every reset. Arrival counts are cleared after each core reset.
Headers and bitmaps are not cleared at power-up, so software must write the
header of every group before the first notification or descriptor for any
group of that bank. The outcome of traffic for a group whose header was
never written is undefined, and its copies may reach any port.

The 64-bit header has these fields.

======== ============ ===========================================================
Bits     Field        Meaning
======== ============ ===========================================================
0        enable       1: the group counts notifications and serves descriptors
3:1      rounds       number of rounds minus one (1 to 8 rounds)
59:4     expected     expected arrivals of round r in bits 4+7r+6 : 4+7r (1 to 127)
60       class        final drop: 1 puts the group in the priority class; base: ignored
62:61    epoch        epoch loaded when the group is enabled
63       reserved     reads back as written, no effect
======== ============ ===========================================================

Bit ``p`` of a bitmap names switch port ``p``. An expected count of 0 acts
as 1.

3.2 Notifications
-----------------

A notification for group ``g``, round ``r`` and epoch ``e`` is dropped, and
counts in ``DROP_COUNT`` of its bank and sets ``INT_STATUS.DROP``, if the
group is disabled, if ``r`` is not below the group's rounds, or if ``e`` is
neither the group's current epoch ``E`` nor ``E + 1`` (modulo 4). Otherwise it
is counted in ``NOTIFY_COUNT`` of its bank and increments round ``r``'s
arrival count. Arrivals are counted in order, whatever their epoch, so a
notification of the next epoch that arrives before the current epoch's
release has been accepted is kept.

When a round's count reaches its expected arrivals the round is complete.
Its count returns to zero in the same step and one completion is recorded
for the round. Each round holds up to two recorded completions. A third
completion of a round that still holds two is dropped and sets
``INT_STATUS.OVERFLOW``.

Repeat notifications for one group and one round may arrive in consecutive
cycles on any links. Each is counted exactly once, and none is stalled.

3.3 Rounds and copies
---------------------

A group has a current round ``c`` (0 after it is enabled) and an epoch ``E``.
It issues slot ``c`` when round ``c`` holds a recorded completion and every
copy of the group's previous issue has been accepted into its port queue.
The issue consumes one recorded completion of round ``c`` and sends one copy
to every port whose bit is set in bitmap slot ``c``, read when the issue is
made. If ``c`` is below the last round, the copies notify round ``c + 1``.
If ``c`` is the last round, the copies carry the release. Once every copy of
an issue has been accepted, the group's current round advances to ``c + 1``,
or after a release to 0 with the epoch ``E + 1``. A group whose slot bitmap is
zero issues no copy and advances as soon as the issue is made.

3.4 Multicast descriptors
-------------------------

A multicast descriptor for an enabled group sends one copy of its payload to
every port set in the named bitmap slot, read when the descriptor's job is
issued. It changes no count, round or epoch. A descriptor for a disabled
group is dropped as in 3.2.

3.5 Copy format
---------------

Every copy is 64 bits.

======== ============ ===========================================================
Bits     Field        Meaning
======== ============ ===========================================================
63       class        final drop: the group's class; base: 0
62       kind         0 barrier copy, 1 multicast copy
61       release      barrier copy: 1 for a release; multicast: 0
60:58    round        barrier: the round notified (c + 1), 0 for a release; multicast: slot
57:56    epoch        barrier: the group's epoch E at the issue; multicast: 0
55:46    group        group number
45:0     payload      multicast: the descriptor's payload; barrier: 0
======== ============ ===========================================================

3.6 Ordering
------------

Copies to one port are sent in the order in which they enter that port's
queue. Copies of one bank to one port enter the queue in the order that the
bank issued them. Between banks the order is free. The issues of one group
are strictly ordered, since each waits for the previous one to be accepted.

4. Egress links
===============

4.1 Egress word
---------------

Each link sends at most one word per cycle, marked by ``egress{k}_valid``.
There is no ready. A word is sent only against a credit of its port.

======== ============ ===========================================================
Bits     Field        Meaning
======== ============ ===========================================================
79       class        final drop: the copy's class; base: 0
78:76    port         port within the link
75:64    reserved     0
63:0     copy         the copy (3.5)
======== ============ ===========================================================

4.2 Credits
-----------

Each port of each link has a credit counter of 5 bits. The counter is loaded
with ``CREDIT_INIT`` (reset value 8) at core reset and whenever
``CREDIT_INIT`` is written. Each word sent takes one credit. Each cycle with
``egress{k}_credit_valid`` high returns one credit to port
``egress{k}_credit_port``. Each return passes a register at the port and
one in front of the counters, so it is counted two cycles after it is
presented. A return and a send that reach one counter in one cycle both
take effect. A return that would take a counter past 31 is dropped and sets
``INT_STATUS.CREDIT``. In the base revision ``egress{k}_credit_class`` is
ignored and one counter serves each port. In the final drop each port has one
counter for each class.

A port that returns no credits holds its copies in its queue. Once that
queue is full, copies for the port wait in the lane buffers, and stop the
copy lane that serves the port, and in time the banks that send on it (see
8.2).

4.3 Queue to egress depth
-------------------------

A copy written into an empty port queue whose port holds a credit appears at
``egress{k}_valid`` exactly 3 cycles after the queue write, when no other
port of that link is sending.

5. Throughput and latency
=========================

Each bank takes one notification or descriptor per cycle. The block queues
one copy per copy lane per cycle and each egress link sends one word per
cycle. With no contention, a notification that completes a round whose group
can issue leads to its first copy being written into a port queue at most 15
cycles after its ingress transfer. At the ports this is seen as at most
15 + 3 cycles from the ingress transfer to the first copy's
``egress{k}_valid``.

6. Registers
============

6.1 APB access
--------------

The register block follows APB (AMBA 3). Every access is carried to the core
clock domain and back, so ``pready`` is low for a few cycles of each clock.
Accesses to unmapped addresses complete with ``pslverr`` high and have no
effect. A write to a read-only register completes without ``pslverr`` and has
no effect. A read of ``TABLE_CMD`` completes without ``pslverr``, returns 0
and starts no table access. While the core domain is in reset, every access
completes with ``pslverr`` high, ``prdata`` 0 and no effect. ``pready`` is
low while ``presetn`` is low.

6.2 Register map
----------------

All registers are 32 bits wide. Unused bits read as 0.

======= =============== ==== ============ ===============================================
Address Name            Type Reset        Fields
======= =============== ==== ============ ===============================================
0x000   ID              RO   see fields   [31:16] 0x4352, [15:8] copy lanes, [7:0] 1 base, 2 final drop
0x004   STATUS          RO   0            [0] READY: flags clear done, ingress open
0x008   INT_STATUS      W1C  0            [0] DROP, [1] OVERFLOW, [2] OPCODE, [3] CREDIT
0x00C   INT_ENABLE      RW   0            same bits as INT_STATUS
0x010   CREDIT_INIT     RW   8            [4:0] credits loaded into every port counter
0x020   TABLE_ADDR      RW   0            [9:0] group, [19:16] table
0x024   TABLE_DATA_LO   RW   0            table word bits 31:0
0x028   TABLE_DATA_HI   RW   0            table word bits 63:32
0x02C   TABLE_CMD       WO   --           [0] 1: write TABLE_DATA to the table, 0: read it into TABLE_DATA
0x040   NOTIFY_COUNT0-3 RO   0            notifications counted by bank b, at 0x040 + 4b, wrapping
0x050   DROP_COUNT0-3   RO   0            words dropped by bank b, at 0x050 + 4b, wrapping
0x060   SENT_COUNT0-7   RO   0            words sent on egress link k, at 0x060 + 4k, wrapping
======= =============== ==== ============ ===============================================

``interrupt`` is high while any bit of ``INT_STATUS & INT_ENABLE`` is set. A
write of 1 to an ``INT_STATUS`` bit clears it. An event in the same cycle as
the clearing write sets the bit again. Counters, ``INT_STATUS``,
``INT_ENABLE``, ``CREDIT_INIT`` and the table registers are reset by the core
reset.

6.3 Table access
----------------

A write to ``TABLE_CMD`` starts one access to table ``TABLE_ADDR.table`` of
group ``TABLE_ADDR.group``. ``pready`` stays low until the access is done.

===== =============== ====== =====================================================
Table Content         Access Word
===== =============== ====== =====================================================
0-7   bitmap slot 0-7 RW     64-bit peer-port bitmap
8     header          RW     header (3.1)
9     group state     RO     group state word (below)
10-15 reserved        RO     reads 0, writes have no effect
===== =============== ====== =====================================================

The group state word has the fields below.

======== ============ ===========================================================
Bits     Field        Meaning
======== ============ ===========================================================
2:0      round        current round ``c``
3        busy         1: copies of a barrier issue are outstanding
4        enable       header bit 0
6:5      epoch        epoch ``E``
7        idle         0 while busy is 1, while a descriptor job of the group is in
                      its bank's job table (until its last copy leaves the bank),
                      or while a recorded completion of round ``c`` waits to be
                      issued, and 1 otherwise
23:8     completions  recorded completions of round r in bits 8+2r+1 : 8+2r (0 to 2)
63:24    reserved     reads 0
======== ============ ===========================================================

A table access completes within 64 cycles of ``clk`` after it reaches the
core domain, whatever the traffic and whatever the state of the egress
credits. A table access and a notification for the same group are ordered by
the cycle in which each reads the tables in its bank.

A header write that enables a disabled group clears the group's arrival
counts and recorded completions, sets its current round to 0 and loads its
epoch from the header. A header write that disables a group stops its
counting. Its recorded completions are still issued as in 3.3, and its round
and epoch advance as each issue is accepted, until round ``c`` holds no
recorded completion. The group is idle once those issues and its descriptor
jobs are done. Before software rewrites a group's header or bitmaps it
disables the group and waits for the idle bit. A bitmap rewrite of an
enabled group takes effect at the group's next issue.

7. Resets
=========

Both resets are asserted asynchronously and released synchronously inside
the block. Each must be held low for at least 40 ns, which is four cycles of
``pclk`` and fifty of ``clk`` at the nominal clocks. The block itself needs
four cycles of ``pclk`` and five of ``clk`` for ``rst_n``, and two cycles
of ``pclk`` and three of ``clk`` for ``presetn``, so with slower clocks a
reset must still span those cycles.

7.1 Core reset
--------------

While ``rst_n`` is low, ``ingress{k}_ready`` and ``egress{k}_valid`` are low,
and every notification, descriptor and copy in flight is lost. Both outputs
fall with ``rst_n`` itself, so no word is taken or sent at a ``clk`` edge at
which ``rst_n`` is low. A transfer in the cycle in which ``rst_n`` falls may
still be lost inside the block. After the release, the block clears every
arrival count in 128 cycles of ``clk``, with ``ingress{k}_ready`` and
``egress{k}_valid`` low, and then sets ``STATUS.READY`` and opens the
ingress links. Headers and bitmaps are kept. Every group restarts at round 0
with the epoch of its header and no recorded completion, enabled or not as
its header says.

The APB side learns of the core reset through a two-flop synchronizer on
``pclk``. An access that is set up and completed while ``rst_n`` is low
completes with ``pslverr`` high, ``prdata`` 0 and no effect (6.1). An access
in progress when ``rst_n`` falls completes, either normally or in that way.
After the release, an access whose ``psel`` and ``penable`` are first
sampled high at the first or second rising edge of ``pclk`` still completes
with ``pslverr`` high, ``prdata`` 0 and no effect. At the third edge it
completes either way, depending on the phase of the two clocks. From the
fourth edge on it completes normally. These edges are counted from the rise
of ``rst_n`` while two cycles of ``clk`` are shorter than one of ``pclk``, as
at the nominal clocks. With a slower ``clk`` they are counted from the second
rising edge of ``clk`` after ``rst_n`` rises.

7.2 APB reset
-------------

``presetn`` resets the APB side of the register block and the core side of
the register bridge. ``pready`` is low while ``presetn`` is low, and stays
low until the APB side leaves reset at the second rising edge of ``pclk``
after ``presetn`` rises. ``interrupt`` is low from the first rising edge of
``pclk`` after ``presetn`` falls until that second edge. An APB access in
progress is abandoned, and a register write of it may or may not have taken
effect. A table access already passed to a bank completes there but its
result is discarded. An access set up in the ``pclk`` cycle that begins at
the first rising edge of ``pclk`` after ``presetn`` rises is held with
``pready`` low until the APB side leaves reset, and then completes normally
with its own data. Traffic and core registers are not affected.

7.3 Both resets
---------------

At power-up both resets must be asserted, and ``presetn`` must be asserted
before ``rst_n`` is released. The APB side's request toggle reaches the core
side through a synchronizer that only ``presetn`` clears, so a core reset
that ends before the first APB reset can leave a request pending, which the
bridge may then carry out as a register or table access. The description of
each reset alone in 7.1 and 7.2 holds once the other domain has been reset
since power-up.

After that, the two resets may be asserted in any order and overlap in any
way. The first access after both have been released completes as 7.1 and
7.2 say: it is held while the APB side is in reset, and it may end with the
error if its ``psel`` and ``penable`` are first sampled high within the
window of 7.1, which at the nominal clocks is the first three rising edges
of ``pclk`` after ``rst_n`` rises.

8. Limits
=========

8.1 Job table
-------------

Each bank holds 16 jobs in flight. A multicast descriptor waiting for a
free job entry stalls its bank's input, and with it the notifications
behind it.

8.2 Starved ports
-----------------

A port that returns no credits fills its queue, then the lane buffers of its
lane, then the job table of every bank that sends to it. Ports served by
other lanes keep their rate until a bank's job table is full of jobs that
wait for the starved port.

9. Final drop
=============

The final drop adds a priority class. A group's class is bit 60 of its
header. Class 1 is the priority class. Copies carry their class in bit 63
and in bit 79 of the egress word. Each port queue holds 8 copies of each
class, and each port has a credit counter for each class, returned by
``egress{k}_credit_class``. Copy lanes and egress links grant class 1 except
at every eighth grant, which goes to class 0 when class 0 has a copy
waiting. Under a sustained load of both classes in which every bank's input
keeps moving, the copy rates are seven to one. A class-0 descriptor waiting
for one of its 12 job entries holds the class-1 words behind it in its bank
(8.1), so with descriptors of both classes at full rate into one bank the
ratio follows that bank's input. Each bank's round picker follows the same
rule between the ready groups of the two classes. Four of each bank's 16 job
entries are kept for class 1.

A copy lane carries either class from a single bank at one copy per cycle.
While class-0 copies of one bank wait for a port without class-0 credits and
hold four of a lane's five buffer entries, that bank still sends class-1
copies on the lane at one copy in four cycles.
