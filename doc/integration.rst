.. ===========================================================================
.. integration.rst : notes for integrating Miltenberg-CRE into the chip
.. ===========================================================================

=====================================
Miltenberg-CRE integration notes
=====================================

Miltenberg-CRE is delivered as one hardened block, ``cre_top``, of
380 um by 370 um in ASAP7. It contains four copies of the bank partition and
one replication partition, and is placed once per switch. Both revisions
have the same pins, outline, macro placement and power grid, so the chip can
take either without a change to its floorplan or routing. Ports, formats and
registers are given in the *Miltenberg-CRE interface datasheet*, and the
design behind them in the *Miltenberg-CRE specification*.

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

The block builds its own clock trees from these pins. Its insertion delay at
each corner is part of the Liberty views (section 7).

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
tester controls the resets.

3. APB
======

The register block is an AMBA 3 APB completer with a 12-bit byte address and
32-bit data. Every access crosses to the core clock and back, so ``pready``
stays low for a few cycles of each clock. ``interrupt`` is a level output in
the ``pclk`` domain. The register map is in the interface datasheet,
section 6.

4. Scan and test
================

The block has full scan with chains of at most 300 flip-flops, each on one
clock and within one level. The test pins are listed below.

================= ===== ===================================================================
Pin               Dir   Use
================= ===== ===================================================================
``scan_en``       in    shift enable, and the test enable of every clock gate
``test_mode``     in    puts the resets under pin control
``scan_in``       in    one input per chain, held low in functional mode
``scan_out``      out   one output per chain
================= ===== ===================================================================

The width of ``scan_in`` and ``scan_out`` is the sum of the chain counts of
the top, the four banks and the replication. It is 280 with the provisional
counts, is set at the first synthesis of both revisions and is then fixed.
The modes are listed below.

======= =========== ============= =========================================
Mode    ``scan_en`` ``test_mode`` Clocks
======= =========== ============= =========================================
func    0           0             ``clk`` 0.8 ns, ``pclk`` 10 ns
shift   1           1             ``clk`` and ``pclk`` 10 ns
======= =========== ============= =========================================

5. Physical
===========

5.1 Outline and pins
--------------------

The pins are grouped by edge, as listed below.

======== ===================================================== =======
Edge     Ports                                                 Pins
======== ===================================================== =======
west     ``ingress{k}_*``                                      392
east     ``egress{k}_*``, at the height of the middle strip    688
         (151 um to 223 um from the south edge)
south    APB, ``interrupt``, ``clk``, ``pclk``, resets, scan   648
======== ===================================================== =======

The south count holds 280 scan inputs and 280 scan outputs, and changes with
the chain counts until they are fixed.

5.2 Layers and the M7 reservation
---------------------------------

The block uses M1 to M7. M8 and above are free for the chip. Every third M7
track across the whole block is kept free of the block's shapes, supply
included, so that the switch's port buses can cross the block on them. With
the M7 pitch of 64 nm these tracks repeat every 192 nm. The block must be
placed on the chip's M7 track grid so that its reserved tracks fall on the
chip's. In the LEF abstract, M7 is covered by obstructions and supply pins
except on the reserved tracks.

5.3 Power
---------

The supply pins (``VDD``, ``VSS``) are the block's M7 straps, which lie
between the reserved tracks and are built from minimum-width lines. The chip
connects to them from its M8 straps. The block's static IR drop budget is 3%
per rail, measured from its M7 pins: 1.5% in the top level and 1.5% in a
partition. The drop in the chip's grid down to those pins is outside that
budget.

The macros take 172 mW as estimated from 3 mW per 256x64 and 4 mW per
128x64 macro. Standard-cell power is taken from the activity of the
sustained workload run.

6. Port timing
==============

The budgets at the block's ports are listed below. Input delay is the time
the chip takes before the block's pin, and output delay the time it needs
after it, both against the clock at the block's pin. Inputs are driven by a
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

7. Hand-off views
=================

The Makefile builds every view from the routed databases of both revisions.
The views are listed below. The partition abstracts are the views that the
top level is built with. The chip needs only those of ``cre_top``.

========== ======================================= ==============================================
View       Levels                                  Content
========== ======================================= ==============================================
GDS        ``cre_top``                             merged layout with the partitions and macros
LEF        ``cre_top``, ``cre_bank``,              abstract: outline, pins, obstructions, supply
           ``cre_replication``                     pins
Liberty    ``cre_top``, ``cre_bank``,              timing model at SS (0.63 V, 100 C) and FF
           ``cre_replication``                     (0.77 V, 0 C), one file per corner
Netlist    every level                             Verilog after routing, with scan
SPEF       every level                             extracted parasitics, one file per corner
SDC        every level                             constraints, one file per mode
========== ======================================= ==============================================

The SRAM views of the kit are typical-only, so every timing figure through a
macro, in the Liberty views included, is an estimate.

8. Constraints by mode
======================

The constraints are kept per level and per mode. In ``func``, ``clk`` has a
period of 0.8 ns and ``pclk`` of 10 ns, and the two are asynchronous, because
every crossing between them goes through two-flop synchronizers, with held
data on the register bridge's buses. ``scan_en`` and ``test_mode`` are held at 0. In
``shift``, both clocks have a period of 10 ns, ``scan_en`` and
``test_mode`` are held at 1, and every port has 4 ns of input and output
delay. In both modes the setup uncertainty is 3% of the period and the hold
uncertainty 8 ps.

9. Revisions
============

The block is built in two revisions from one source tree. The base revision
is built without the define ``CRE_FINAL_DROP``. The final drop, which adds a priority class, is
built with the define ``CRE_FINAL_DROP`` for synthesis and simulation of
every level. Pins, outline, macro placement and power grid are the same in
both.

In the base revision, ``egress{k}_credit_class`` is ignored and bit 79 of
each egress word is 0. The chip connects these in both revisions. Software
can tell the revisions apart by ``ID[7:0]`` (1 for the base, 2 for the final
drop), and ``ID[15:8]`` gives the number of copy lanes.
