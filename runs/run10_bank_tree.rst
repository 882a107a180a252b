.. ===========================================================================
.. run10_bank_tree.rst : first clock tree of the bank
.. ===========================================================================

====================================
Run 10: first clock tree of the bank
====================================

The clock tree stage was run once on the placed bank to try its script. The
memories' clock pins were taken off the clock net, the register tree was
built, and they were joined to the nearest leaf buffer. The tree reached all
11,704 registers with 1,669 buffers, at a latency of 367 to 385 ps, a skew of
18 ps and a slew of at most 35 ps at the registers. Hold repair added 19
buffers.

Setup then missed by up to 293 ps, on the port paths: the port delays still
count from an ideal clock, so every register at a port loses the tree's
latency. The port budgets must follow the tree before this stage is used, and
the memory clocks' arrival has not been looked at yet.
