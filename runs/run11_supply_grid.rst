.. ===========================================================================
.. run11_supply_grid.rst : static drop of the partitions' grids
.. ===========================================================================

=======================================
Runs 11 and 12: static drop of the grid
=======================================

1. Method
=========

The placement stage ends with a static drop analysis at the slow corner
(0.63 V). Cells switch at a default activity of 0.1, each fakeram_256x64 is
set to 3 mW and each fakeregfile_128x64 to 4 mW, and at the top each
partition to the power of its own placed run (bank 64 mW, replication
67 mW). Each level is fed at its own supply pins, so the result is the
level's share, against 1.5 %.

2. Causes and fixes
===================

The first analysis found three faults. The flops that the scan swap and the
stitching had put in were not joined to the supply nets, so 11,752 bank cells
drew no current. A global_connect now follows the swap and each later stage.

The replication partition then dropped 2.28 % on VDD, around the row of queue
memories, whose 32 mW sit in one place. Its M5 and M6 straps were brought
from a pitch of 5.4 um to 2.7 um.

The bank's VSS then dropped 6.65 %, all in the cells of the bottom row: the
rails on the die edge got no vias to the straps. The rows now stop two rows
(0.54 um) short of the north and south edges at every level, and the top
grew by 0.54 um to keep its north banks inside the core.

The table below gives the worst drop of each supply at its first analysis
and in run 12. The replication partition's VSS was first analysed with the
2.7 um pitch already in place.

=============== ============= ============= ============= =============
Level           VDD first     VSS first     VDD run 12    VSS run 12
=============== ============= ============= ============= =============
cre_bank        0.96 %        6.65 %        0.94 %        0.98 %
cre_replication 2.28 %        1.17 %        0.59 %        0.56 %
cre_top         0.92 %        0.94 %        0.89 %        0.95 %
=============== ============= ============= ============= =============

3. Not checked
==============

The activity is a default, not the workload's, and the drop at the top and
in a partition has not been added up over one path from a top supply pin to a
partition's cell.
