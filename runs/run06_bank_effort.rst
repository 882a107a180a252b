.. ===========================================================================
.. run06_bank_effort.rst : bank placed at high effort
.. ===========================================================================

==================================
Run 6: bank placed at high effort
==================================

The bank was placed again from run 2's floorplan with the placer and repair
at high effort, to see whether the scheduler paths near -80 ps could be
closed by the layout. They could not: the worst slack stayed and the total
got worse, with a little more area. The paths are logic-bound (450 to 630 ps
of cells on each), so the flow keeps normal effort.

The table below compares the two runs.

======= ======= ======== ======= ======== ===========================================
Run     WNS ps  TNS ps   Hold ps Area um2 Worst scheduler to bitmap address path, ps
======= ======= ======== ======= ======== ===========================================
2       -220.3  -12280.2 -10.5   11074.4  -103.3
6       -220.3  -17035.6 -10.5   11129.8  -115.8
======= ======= ======== ======= ======== ===========================================
