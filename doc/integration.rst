.. ===========================================================================
.. integration.rst : notes for integrating Miltenberg-CRE into the chip
.. ===========================================================================

=====================================
Miltenberg-CRE integration notes
=====================================

Miltenberg-CRE is delivered as one hardened block, ``cre_top``, of
411.264 um by 406.62 um in ASAP7. It contains four copies of the bank
partition and one replication partition, and is placed once per switch. Both
revisions have the same pins, outline, macro placement and power grid, so
the chip can take either without a change to its floorplan or routing.
Ports, formats and registers are given in the *Miltenberg-CRE interface
datasheet*, and the design behind them in the *Miltenberg-CRE
specification*.

The figures of sections 1.1, 4.2, 5.1, 6.2 and 7.3 and the supply pins of
section 5.3 come from the hand-off views that ``make views`` built. Those of
the base revision were built from the partitions of layout run 46 and the top
of layout run 48. Those of the final drop were built from the bank of
layout run 52, the top of layout run 53 and the replication of layout run
51.

1. Clocks
=========

The block takes two clocks, listed below. Neither is divided or generated
inside the block, and both enter on the south edge.

========= ============================ ============= ===================================
Clock     Functional                   Scan shift    Note
========= ============================ ============= ===================================
``clk``   0.8 ns (1.25 GHz)            10 ns         core, ingress and egress links
``pclk``  10 ns (100 MHz)              10 ns         APB, asynchronous to ``clk``
========= ============================ ============= ===================================

1.1 Clock latency
-----------------

The block builds its own clock trees from these pins. Inside the block, each
partition's clock pin is delayed until the mean clock arrival of the
partition's registers meets that of the top's own registers (*Miltenberg-CRE
specification*, section 5.6). Every port budget of section 6 counts from that
mean arrival, not from the clock pin. Routed, the final drop's partitions
stay 6 to 49 ps (FF) before the top's mean, and its clocked inputs also hold
from the mean of every register of the die. The chip's tree must reach
the block's ``clk`` pin earlier than the chip's own registers at the far end
of the block's ports by the latency below, so that both sides share a clock
edge. The same holds for ``pclk`` and the APB ports.

The mean latency from each clock pin to the top's own registers is given
below, in ps, at a transition of 0 ps and 80 ps at the pin. It was measured
at each corner in a session of its own.

============== ========== ========= ========= ========= ========= ========= =========
Clock          Slew at    Base SS   Base TT   Base FF   Final SS  Final TT  Final FF
               the pin
============== ========== ========= ========= ========= ========= ========= =========
``clk``        0 ps       540.3     411.5     338.3     579.0     447.7     372.8
``clk``        80 ps      556.2     423.3     346.9     594.4     459.2     381.1
``pclk``       0 ps       136.1     104.9     87.6      158.2     120.6     99.2
``pclk``       80 ps      149.1     113.9     93.7      173.8     132.0     107.4
============== ========== ========= ========= ========= ========= ========= =========

The latencies at 40 ps and 120 ps are in ``cre_top_CORNER.latency`` beside
the views. The Liberty views carry the earliest and latest clock tree paths
of each clock as ``min_clock_tree_path`` and ``max_clock_tree_path``. The
final drop's latency differs from the base revision's, so a chip that takes
either revision must be balanced for the one that it takes.

2. Resets
=========

Both resets are active low and are synchronized inside the block. Each must
be held low for at least 40 ns. At power-up both must be asserted, and
``presetn`` must be asserted before ``rst_n`` is released. After that they
may be asserted in any order and may overlap in any way. Their effects are
listed below, and the *Miltenberg-CRE interface datasheet*, section 7, gives
the accesses that still end with an error just after a core reset.

=========== ========== ====================================================================
Reset       Domain     Effect
=========== ========== ====================================================================
``rst_n``   ``clk``    Clears the core and all traffic in flight. ``ingress{k}_ready`` and
                       ``egress{k}_valid`` fall at once. The ingress links open 128 cycles
                       after release, when ``STATUS.READY`` is set.
``presetn`` ``pclk``   Clears the APB side and the core side of the register bridge.
                       ``pready`` falls at once, and traffic goes on.
=========== ========== ====================================================================

Group headers and bitmaps are kept through both resets. In ``test_mode`` the
block's reset synchronizers pass the reset pins straight through, so the
tester controls the resets. During scan shift both reset pins must be held
high.

The constraints bound each reset pin's path to the synchronizers to one core
cycle (800 ps), the forcing of ``ingress{k}_ready`` and ``egress{k}_valid``
by ``rst_n`` to 1,600 ps, and the forcing of ``pready`` by ``presetn`` to
10 ns. No hold check applies to the reset pins.

3. APB
======

The register block is an AMBA 3 APB completer with a 12-bit byte address and
32-bit data. Every access crosses to the core clock and back, so ``pready``
stays low for a few cycles of each clock. ``interrupt`` is a level output in
the ``pclk`` domain. The register map is in the interface datasheet,
section 6.

4. Scan and test
================

4.1 Test pins and modes
-----------------------

The block has full scan with chains of at most 300 flip-flops, each on one
clock and within one level. The test pins are listed below.

================= ===== ===================================================================
Pin               Dir   Use
================= ===== ===================================================================
``scan_en``       in    shift enable, and the test enable of every clock gate
``test_mode``     in    puts the resets under pin control
``scan_in``       in    one input per chain, held low in functional mode
``scan_out``      out   one output per chain, 0 while ``scan_en`` is low
================= ===== ===================================================================

The modes and the pins that each one holds are listed below.

======= =========== ============= ========== =========== ===================================
Mode    ``scan_en`` ``test_mode`` ``rst_n``  ``presetn`` Clocks
======= =========== ============= ========== =========== ===================================
func    0           0             free       free        ``clk`` 0.8 ns, ``pclk`` 10 ns
shift   1           1             1          1           ``clk`` and ``pclk`` 10 ns
======= =========== ============= ========== =========== ===================================

4.2 Chains
----------

``scan_in`` and ``scan_out`` are 330 bits wide, the sum of the chain counts
of the top (15), the four banks (59 each) and the replication (79). Port pair
``k`` is ``scan_in[k]`` and ``scan_out[k]``. The pairs are assigned to the
levels as listed below.

=========== =================== ================ ================ ===============
Pairs       Level               Clock            Flip-flops a     Flip-flops a
                                                 chain, base      chain, final
=========== =================== ================ ================ ===============
0 to 5,     ``cre_top``         ``clk``          239 or 240       239 or 240
7 to 14
6           ``cre_top``         ``pclk``         87               87
15 to 73    ``u_bank0``         ``clk``          199 or 200       210 or 211
74 to 132   ``u_bank1``         ``clk``          199 or 200       210 or 211
133 to 191  ``u_bank2``         ``clk``          199 or 200       210 or 211
192 to 250  ``u_bank3``         ``clk``          199 or 200       210 or 211
251 to 329  ``u_replication``   ``clk``          213 or 214       221 or 222
=========== =================== ================ ================ ===============

Pair 6 is the only chain of the APB clock and must be shifted on ``pclk``.
Every scan flip-flop of the kit has an inverting output only, so a chain with
an odd count of flip-flops returns its input inverted at ``scan_out``. The
table of every chain, with its length, clock, polarity and first and last
flip-flop, is ``LEVEL_scan.rst`` among the views (section 7). For the top it
is traced from the laid-out netlist, port by port, into each partition's own
chain. The reset synchronizers are kept off the chains.

5. Physical
===========

5.1 Outline and pins
--------------------

The pins are grouped by edge, as listed below. The north edge has no pins.

======== ===================================================== ======= =======
Edge     Ports                                                 Layer   Pins
======== ===================================================== ======= =======
west     ``ingress{k}_*``                                      M4      392
east     ``egress{k}_*``, at the height of the middle strip    M4      688
         (173.3 um to 239.3 um from the south edge)
south    APB, ``interrupt``, ``clk``, ``pclk``, resets, scan   M3      748
======== ===================================================== ======= =======

The south count holds 330 scan inputs and 330 scan outputs.

5.2 Layers and the M7 reservation
---------------------------------

The block uses M1 to M7. M8 and above are free for the chip. Every third M7
track across the whole block is kept free of the block's shapes, supply
included, so that the switch's port buses can cross the block on them. The
M7 tracks lie at x = 16 nm + 64 nm * n from the block's west edge, and the
reserved ones are those with n a multiple of 3, 2,142 tracks that repeat
every 192 nm from x = 16 nm. The block's west edge must lie 16 nm west of
one of the chip's M7 tracks, on the chip's 64 nm pitch, so that its reserved
tracks fall on the chip's. The block may be placed in R0 or MX only.
Mirrored about the y axis, its tracks would lie 32 nm off that grid.

In the LEF abstract of ``cre_top``, M7 is covered by obstructions except for
a band of 96 nm centred on each reserved track, which holds a 32 nm wire with
32 nm of spacing on either side, and except for the supply pins with 32 nm
around them. M1 to M6 are covered whole. When the abstract is written, every
M7 wire, supply strap and via of the layout is checked against those bands,
and the run fails if one enters a band.

5.3 Power
---------

The supply pins are the block's M7 straps, listed below. They lie between
the reserved tracks and are built from minimum-width lines. The chip connects
to them from its M8 straps.

======= ======= ======== ================ ==================== ================
Pin     Straps  Width    Pitch            First strap (x)      Extent (y)
======= ======= ======== ================ ==================== ================
``VDD`` 72      32 nm    5.76 um          0.064 to 0.096 um    0.531 to
                                                               406.089 um
``VSS`` 72      32 nm    5.76 um          0.128 to 0.160 um    0.531 to
                                                               406.089 um
======= ======= ======== ================ ==================== ================

The block's static IR drop budget is 3% per rail, measured from its M7 pins:
1.5% in the top level and 1.5% in a partition. The drop in the chip's grid
down to those pins is outside that budget. The worst static drop of each
rail in the newest whole sign-off run of each level (``make signoff`` on
commit 71a4861 for the base revision and ``make signoff REV=final`` on
commit b23270b for the final drop) is listed below.

=========================== ========== ======== ========
Level                       Layout run VDD      VSS
=========================== ========== ======== ========
``cre_bank``, base          63         0.94%    0.89%
``cre_replication``, base   57         0.41%    0.49%
``cre_top``, base           63         1.09%    1.10%
``cre_bank``, final         63         0.94%    0.89%
``cre_replication``, final  57         0.41%    0.49%
``cre_top``, final          63         1.13%    1.14%
=========================== ========== ======== ========

The bank and the top together drop at most 2.02% on ``VDD`` in the base
revision and 2.06% in the final drop, the largest sums of a partition
and the top (``make -f scripts/checks.mk check-ir-split``).

The macros take 172 mW as estimated from 3 mW per 256x64 and 4 mW per
128x64 macro. Standard-cell power is taken from the activity of the
sustained workload run.

6. Port timing
==============

6.1 Budgets
-----------

The budgets at the block's ports are listed below. Input delay is the time
the chip takes before the block's pin, and output delay the time it needs
after it. Both count from the clock edge at the block's own registers, at
their mean arrival (section 1.1), and hold at every corner. Inputs are
driven by a BUFx4_ASAP7_75t_R and outputs are loaded with 10 fF.

================================== ====== ============= ==================
Ports                              Mode   Input delay   Output delay
================================== ====== ============= ==================
``ingress{k}_valid``, ``_data``    func   400 ps
``ingress{k}_ready``               func                 440 ps
``egress{k}_valid``, ``_data``     func                 440 ps
``egress{k}_credit_*``             func   360 ps
APB ports and ``interrupt``        func   4 ns          4 ns
``scan_in``, ``scan_out``          func   400 ps        440 ps
every port                         shift  4 ns          4 ns
================================== ====== ============= ==================

In functional mode ``scan_in`` has no setup check against ``clk``, and a
bound of 5 ns against ``pclk``. Every budget has a minimum delay of 0.

6.2 Slack at each corner
------------------------

The block's own worst slack against these budgets in functional mode is
given below, in ps, for the top with its partitions read as Liberty views.
A negative figure is a miss.

=========================== ======= ======= ======= ======= ======= =======
Ports, base revision        Setup   Setup   Setup   Hold    Hold    Hold
                            SS      TT      FF      SS      TT      FF
=========================== ======= ======= ======= ======= ======= =======
``ingress{k}_valid, _data`` +9.5    +117.8  +175.5  +27.5   +16.4   +9.3
``ingress{k}_ready``        +105.1  +175.6  +215.2  +97.1   +67.0   +49.5
``egress{k}_valid, _data``  +30.0   +111.3  +155.2  +101.3  +62.7   +37.8
``egress{k}_credit_*``      +50.0   +171.4  +232.3  +85.9   +53.6   +41.9
APB inputs                  +4924.8 +5178.8 +5319.0 +29.9   +22.8   +15.3
APB outputs, ``interrupt``  +5133.3 +5321.3 +5425.9 +270.9  +182.8  +131.3
=========================== ======= ======= ======= ======= ======= =======

The same figures for the final drop are given below.

=========================== ======= ======= ======= ======= ======= =======
Ports, final drop           Setup   Setup   Setup   Hold    Hold    Hold
                            SS      TT      FF      SS      TT      FF
=========================== ======= ======= ======= ======= ======= =======
``ingress{k}_valid, _data`` +2.7    +110.4  +164.4  +33.3   +20.1   +12.3
``ingress{k}_ready``        +98.7   +164.3  +201.6  +92.1   +67.3   +51.7
``egress{k}_valid, _data``  +34.9   +109.3  +150.5  +86.6   +51.4   +32.1
``egress{k}_credit_*``      +5.8    +138.5  +209.0  +117.6  +76.2   +50.7
APB inputs                  +4987.3 +5206.4 +5326.0 +44.6   +23.8   +13.2
APB outputs, ``interrupt``  +5064.9 +5279.0 +5400.4 +176.2  +116.5  +80.9
=========================== ======= ======= ======= ======= ======= =======

Every port group at every corner, in both modes, is in ``LEVEL_MODE_ports.rpt``
beside the views. In shift mode the least hold slack is +5.0 ps at FF in the
base revision and +6.1 ps in the final drop, both at ``scan_in``. These
figures come from the views' own extraction and timing, and differ by a few
ps from those of the sign-off command, which are the ones that sign-off
judges.

7. Hand-off views
=================

7.1 Views
---------

``make views REV=base`` and ``make views REV=final`` build every view of one
revision from its finished layouts, in ``build/views/REV/``. They read the
layouts where the flow left them and do not rebuild them. Each view is made
again when the content of one of its inputs changes, and an unchanged
revision takes under a second. The views are listed below, with ``LEVEL``
each of ``cre_top``, ``cre_bank`` and ``cre_replication``, and ``CORNER``
each of ``slow`` (SS, 0.63 V, 100 C), ``typical`` (TT, 0.70 V, 25 C) and
``fast`` (FF, 0.77 V, 0 C).

======================== ============================ =====================================================
View                     File                         How it is made
======================== ============================ =====================================================
GDS                      ``LEVEL.gds``                link to the layout's stream, which for ``cre_top``
                                                      holds the partitions and the macros' cells
LEF abstract             ``LEVEL.lef``                the flow's abstract for a partition, and for
                                                      ``cre_top`` one written from its layout, with M7
                                                      drawn as in section 5.2
Liberty                  ``LEVEL_CORNER.lib``         one session a corner with that corner's libraries
                                                      alone, ``cre_top`` through the partitions' views
Netlist                  ``LEVEL.v``                  link to the laid-out netlist with every cell
Netlist without fill     ``LEVEL_logic.v``            link to the laid-out netlist without fill, decap and
                                                      tap cells
SPEF                     ``LEVEL.spef``,              one extraction with the kit's rules, to which the
                         ``LEVEL_CORNER.spef``        corner files link
SDC                      ``LEVEL_func.sdc``,          the project's constraints of the mode, read in a
                         ``LEVEL_shift.sdc``          session with the layout and written out resolved
Port slack               ``LEVEL_MODE_ports.rpt``     worst slack of each port group at each corner
Scan chains              ``LEVEL_scan.rst``           the chain report of the layout as a table
Clock latency            ``cre_top_CORNER.latency``   mean register latency of each clock (section 1.1)
======================== ============================ =====================================================

The chip needs only the views of ``cre_top``. The partitions' views are those
that the top level is built with.

7.2 How the views are made
--------------------------

Each Liberty view is written in a session that loads one corner only, since
with several corners loaded the fast view took the slow clock-to-output and
hid hold misses at the level above. The views are written from the
functional constraints without the driving cell of the inputs, which the
model would count into every arc. They keep the scan paths, so ``scan_en``
is left free. For ``cre_top``, the functional mode's scan exceptions and its
case values on the partitions' scan outputs go as well, since they hold only
with ``scan_en`` low. In functional mode the chip must therefore hold
``scan_en`` low in its own constraints. The model leaves out the exceptions
that name an end point, the reset and crossing bounds of section 2 and
section 8 among them, and so times those paths tighter than the constraints
do.

The constraints of the project count port delays from a register at the mean
clock arrival, which a helper of the sign-off command finds in the layout.
The written SDC names that register as the reference pin of each delay, so
it needs no helper. It is read back alone in a second session, which must
give the same worst slack at each corner and the same slack at every port and
register input as the project's constraints, or the build fails. Times are in
ps and capacitances in fF, the units of the kit's Liberty.

The kit's extraction rules hold one process corner, so the three SPEF files
of a level are the same extraction.

``make views-selftest`` runs each check of the views on a bad input, where
it must fail: the top's abstract with the reserved tracks moved onto the
supply straps, the project's constraints unresolved, a written SDC with one
port delay changed, scan ports with two outputs swapped, the top's view
constraints with one more driving cell, and a view without its first
comment line.

7.3 Views kept in the repository
--------------------------------

The LEF abstracts and Liberty views of the partitions and the top, of both
revisions, are kept in ``views/REV/`` when a file is under 5,000,000 bytes.
``make views-keep REV=...`` copies them there. Each begins with a comment
line that names the make target and the script that made it, and the built
view carries the same line, so that a kept view equals the one that make
builds from the same layout. The sizes are given below, in bytes.

========================== ============ ============ ===========================
View                       Base         Final        Kept
========================== ============ ============ ===========================
``cre_top.lef``            390,762      390,763      yes
``cre_top_slow.lib``       4,806,337    4,850,573    yes
``cre_top_typical.lib``    4,915,700    4,938,890    yes
``cre_top_fast.lib``       4,836,171    4,825,830    yes
``cre_bank.lef``           136,097      136,098      yes
``cre_bank_CORNER.lib``    2.41 to 2.45 2.36 to 2.49 yes
                           million      million
``cre_replication.lef``    528,701      528,702      yes
``cre_replication_*.lib``  8.08 to 8.16 8.19 to 8.39 no
                           million      million
========================== ============ ============ ===========================

The replication's Liberty views are over the limit and are not kept. They
must be built with ``make views``. The largest top view, the final drop's
typical one, lies 1.2% under the limit, and a larger top view would no
longer be kept.

8. Constraints by mode
======================

The constraints are kept per level and per mode. In ``func``, ``clk`` has a
period of 0.8 ns and ``pclk`` of 10 ns, and the two are asynchronous, because
every crossing between them goes through two-flop synchronizers, with held
data on the register bridge's buses. The crossings are bounded to one core
cycle and have no hold check. ``scan_en`` and ``test_mode`` are held at 0. In
``shift``, both clocks have a period of 10 ns, ``scan_en``, ``test_mode``,
``rst_n`` and ``presetn`` are held at 1, and every port has 4 ns of input
and output delay. In both modes the setup uncertainty is 3% of the period
and the hold uncertainty 8 ps. The base revision also holds at 0 the
replication outputs that it ties off (section 9).

9. Revisions
============

9.1 Differences
---------------

The block is built in two revisions from one source tree. The base revision
is built without the define ``CRE_FINAL_DROP``. The final drop, which adds a
priority class, is built with the define ``CRE_FINAL_DROP`` for synthesis and
simulation of every level. Pins, outline, macro placement and power grid are
the same in both.

In the base revision, ``egress{k}_credit_class`` is ignored and bit 79 of
each egress word is 0. The chip connects these in both revisions. Software
can tell the revisions apart by ``ID[7:0]`` (1 for the base, 2 for the final
drop), and ``ID[15:8]`` gives the number of copy lanes.

9.2 Known limits of the base revision
-------------------------------------

The base revision is not signed off at the top. Its last sign-off runs,
made by ``make signoff`` on a clean checkout of commit 71a4861 with the
figures of run 64, stand as follows:

* The bank, on layout run 63, passed every check but its mutant score, 25
  of 30 against 26, which the pending list holds (SIGNOFF OPEN): one
  survivor changes the reset value of a job entry's kept bit, which no
  output can see, and the other four cannot be reached through the block's
  ports.
* The replication, on layout run 57, passed every check but its outline
  goal, which the pending list holds (SIGNOFF OPEN).
* The top, on layout run 63, passed every check but its die-area goal,
  which the pending list holds, and its check of levels, which reads the
  bank's and the replication's open items (SIGNOFF OPEN).

The replication's strip keeps 383.616 um by 71.28 um (27,344 um2) against
at most 20,716 um2, and the die keeps 167,228 um2 against at most
160,122 um2, since its height follows the strip. No trial at the goal's
strip height of 54.0 um came near a routable layout.

The other limits are these:

* The case values on the partitions' scan outputs in the top's functional
  constraints have no proof.
* Five surviving mutants of the bank and four of the top are argued
  equivalent or untestable, not killed, and two planted faults of the
  exception checks pass, since the synchronous reset alone meets the bounds.

9.3 Known limits of the final drop
----------------------------------

The final drop is laid out in the base revision's floorplan at every level
(layout runs 57 and 63), and its floorplan equals the base's at every
level (``make check-same-floorplan``). Its last sign-off runs, made by
``make signoff REV=final`` on a clean checkout of commit b23270b with the
figures of runs 60 and 64, read: bank SIGNOFF PASS, replication SIGNOFF
OPEN on its outline goal alone, which the pending list holds, and top
SIGNOFF OPEN on its die-area goal, which the pending list holds, and its
check of levels, which reads the replication's open goal.

The other limits are these:

* The testbench run ``final`` fails at 4 and 2 copy lanes: its per-link
  class checks were written for 8 lanes, where each link has a lane of its
  own, and the bench sends notifications that assume the epoch has advanced
  once a release is seen at the egress, which the bank reaches a few cycles
  later (verification plan, section 2.5). The block is delivered with 8
  lanes.
* The outline goals of the replication and the top are missed as in the
  base revision, since the final drop keeps its floorplan.

Layout run 52 carries the fix of the bank picker, which lost class 0's turn,
and the run ``final_entries`` now reads a pick class ratio of 7.000 against
11.000 before. The removal of the every-eighth grant from the egress drain, the
bank's lane emitter or the picker is now caught by the run ``final``.

In both revisions the SRAM views of the kit are typical-only, so every timing
figure through a macro, in the Liberty views included, is an estimate.
