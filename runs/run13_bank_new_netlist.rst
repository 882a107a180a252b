.. ===========================================================================
.. run13_bank_new_netlist.rst : bank placed from its newer netlist
.. ===========================================================================

==========================================
Run 13: bank placed from its newer netlist
==========================================

The chain counts were raised to 59 in the bank, 79 in the replication
partition and 15 at the top, and the bank was synthesized again with 59 scan
pairs. Its stitching against the earlier netlist stopped as it should: the
defines asked for 59 chains, and the netlist had 48 free scan inputs. The
new netlist was placed on its own in a scratch folder, since the
replication partition and the top still had their earlier netlists (64 and
280 scan pairs), which do not fit the new counts.

The new netlist needs a slightly larger outline, and all of its scheduler
paths now meet. Only the reset's forcing of the two readies fails, as before.
The floorplan check passes. The table below compares the two bank runs.

=== ================= ====== ======== ======= ======== ======= ======== ===========
Run Outline um        Chains Flops    WNS ps  TNS ps   Hold ps Placed   Drop
=== ================= ====== ======== ======= ======== ======= ======== ===========
12  186.624 x 153.36  48     11,704   -220.6  -13595.2 -10.5   63.5 %   0.98 %
13  188.352 x 155.52  59     11,792   -220.7  -441.3   -10.3   63.3 %   1.15 %
=== ================= ====== ======== ======= ======== ======= ======== ===========

The replication strip's width follows the bank's, so the strip and the top
must be laid out again once their netlists carry the new counts.
