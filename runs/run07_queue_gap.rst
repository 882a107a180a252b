.. ===========================================================================
.. run07_queue_gap.rst : wider gaps between the queue memories
.. ===========================================================================

======================================
Run 7: wider gaps between the queues
======================================

The eight queue memories stand in one row at the strip's east end with their
pins facing west. With 6.48 um between them, the global router found 11.6 %
of the strip above what detailed routing can fill, mostly on M4 and M6 around
the row. The strip has room to spare (44 % placed), so the gap was raised to
10.8 um. The hot area fell a little and the worst slack rose from -80.3 to
-57.8 ps, because the statistics logic was placed closer to its ports.

The table below compares the two runs.

=== ======== ======= ======== ======== ===================================
Run Gap um   WNS ps  TNS ps   Overflow Share above detailed routing's room
=== ======== ======= ======== ======== ===================================
2   6.48     -80.3   -4084.1  0        11.6 %
7   10.8     -57.8   -1892.5  0        10.6 %
=== ======== ======= ======== ======== ===================================

Detailed routing has not been tried, so whether the hot areas route clean is
not known.
