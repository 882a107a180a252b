.. ===========================================================================
.. partitions.rst : ports and protocols between the partitions
.. ===========================================================================

=====================================
Partition interfaces
=====================================

The block has three levels. ``cre_top`` holds the ingress ports, the
distributor, the register block and the reset synchronizers, and places four
copies of ``cre_bank`` (``u_bank0`` to ``u_bank3``) and one
``cre_replication`` (``u_replication``). Every signal between levels is
registered on both sides. ``L`` is ``COPY_LANES`` (8, 4 or 2) and
``P = log2(64 / L)`` is the width of a lane's port field. Lane ``j`` serves
every egress link ``k`` with ``k mod L = j``. Its port field is
``{k / L, port within link}``, so at ``L = 8`` it is the port within the link.

1. Bank ports
=============

The bank's ports are listed below.

======================= ===== =========== ==============================================
Port                    Dir   Width       Description
======================= ===== =========== ==============================================
``clk``                 in    1           core clock
``rst_n``               in    1           synchronous reset from the top's synchronizer
``notify_valid``        in    2           [0] traffic, [1] table access
``notify_ready``        out   2           [0] traffic, [1] table access
``notify_data``         in    80          shared data bus of both channels
``status_valid``        out   1           table access done
``status_data``         out   68          [63:0] read data, [67:64] events
``lane_valid``          out   L           copy valid, one per lane
``lane_port``           out   L*P         port of lane j in bits P*j+P-1 : P*j
``lane_copy``           out   L*64        copy of lane j in bits 64*j+63 : 64*j
``lane_accept``         in    2L          bit 2j+c: one copy of class c accepted on lane j
``scan_en``             in    1           scan shift enable
``test_mode``           in    1           test mode
``scan_in``             in    BANK_CHAINS scan inputs
``scan_out``            out   BANK_CHAINS scan outputs
======================= ===== =========== ==============================================

1.1 Input channels
------------------

At most one of ``notify_valid[1:0]`` is high in a cycle. Because both
sides are registered, each ready works as a credit and not as a handshake.
The top raises a channel's valid in cycle ``c`` only if that channel's ready,
as the bank drove it, was high in cycle ``c - 2``. The bank takes every word
whose valid is high, whatever its ready shows in that cycle. The traffic
channel feeds a four-entry input FIFO, and its ready is high only while the
FIFO's fill plus every word that a high ready of the last two cycles can still
bring stays below four. The table channel has a one-entry holding register
and is served ahead of traffic, so a table access never waits behind stalled
traffic. Both readies are registered outputs, forced low while ``rst_n`` is
low.

Traffic word (``notify_valid[0]``):

======== ============ ===========================================================
Bits     Field        Meaning
======== ============ ===========================================================
79:65    zero
64       kind         0 notification, 1 multicast descriptor
63:0     body         bits 63:0 of the ingress word
======== ============ ===========================================================

Table access word (``notify_valid[1]``):

======== ============ ===========================================================
Bits     Field        Meaning
======== ============ ===========================================================
79       write        1 write, 0 read
78:77    zero
76:73    table        table number (interface, 6.3)
72:65    index        group number divided by 4
64       zero
63:0     data         write data
======== ============ ===========================================================

1.2 Status
----------

``status_valid`` is high for one cycle when a table access is done, with the
read data in ``status_data[63:0]`` (0 for a write). Each table access gets
exactly one response, in order. ``status_data[67:64]`` are single-cycle event
flags, valid in every cycle: [64] a notification was counted, [65] a
notification or descriptor was dropped, [66] a completion overflowed, [67] a
release was accepted in full.

1.3 Copy lanes
--------------

Lane ``j`` sends a copy in each cycle in which ``lane_valid[j]`` is high. The
bank sends only against a credit. It holds five credits per lane, one for
each entry of its buffer in the replication. In the final drop each class may
hold at most four of them. ``lane_accept[2j+c]`` returns one credit of class
``c`` to lane ``j`` and tells the bank that the oldest outstanding copy of
that class on that lane has been written into its port queue. Accepts of a
lane and class come back in the order of the copies. The bank's copy
register, the replication's input register and buffer, the queue write and
the accept register make a credit loop of five cycles, since the bank counts
an accept into its credit counter straight from the port. Five credits
therefore carry one copy per lane per cycle. In the final drop one class alone
holds at most four credits, and a copy whose class has nothing waiting in the
buffer is granted from the input register, so the loop takes four cycles and
the four credits carry one copy per lane per cycle.

Multicast copies return credits but are not charged to a job, since a
multicast job frees its entry when its last copy is sent. Each entry of the
bank's job-tag FIFO therefore carries a barrier bit.

2. Replication ports
====================

The replication partition has, for each bank ``b`` (0 to 3), the ports
``bank{b}_lane_valid`` (L), ``bank{b}_lane_port`` (L*P),
``bank{b}_lane_copy`` (L*64) and ``bank{b}_lane_accept`` (2L), with the
meaning of section 1.3, the eight egress links with the ports and meaning of
the block's ``egress{k}_*`` ports, and the configuration and status ports
below. The egress words leave the block straight from this partition's
registers. The credit returns reach it one cycle late, from registers at the
block's ports in the top.

======================= ===== =========== ==============================================
Port                    Dir   Width       Description
======================= ===== =========== ==============================================
``config_credit_init``  in    5           credits loaded into every port counter
``config_credit_load``  in    1           one-cycle pulse: load config_credit_init
``config_stat_select``  in    3           egress link whose sent count is read
``status_stat_data``    out   32          sent count of the selected link, two cycles later
``status_credit_error`` out   1           one-cycle pulse: a credit return was dropped
``clk``, ``rst_n``      in    1           as for the bank
``scan_en``             in    1
``test_mode``           in    1
``scan_in``             in    REPL_CHAINS
``scan_out``            out   REPL_CHAINS
======================= ===== =========== ==============================================

The replication fills the group field's low two bits of every copy with the
number of the bank it came from, so a bank needs no number of its own.

The replication holds five buffer entries for each bank and lane. A lane's
arbiter picks one bank round-robin among those whose oldest buffered copy
targets a queue with space, and writes it into the port queue of that
copy's link and port. Each port queue SRAM (one per link) holds 16 copies
for each of its 8 ports, 8 of each class in the final drop. The egress drain
of each link picks round-robin among ports that hold a copy and a credit,
reads the queue SRAM and registers the egress word.
