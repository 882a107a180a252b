.. ===========================================================================
.. table.rst : layout runs of the three levels
.. ===========================================================================

===========
Layout runs
===========

1. Conditions
=============

Every run but 47 places the base revision's netlists from synthesis with the
functional constraints of each level. Slacks are at the slow corner (SS
libraries) with ideal clocks and wires estimated from the placement, and hold
is at the fast corner (FF libraries). From run 10 on, clocks are propagated
through the built tree, and from run 16 on, routed stages are timed on
extracted wires. Area is the standard cell area in square microns without
taps, fill and macros. Overflow counts the gcell edges that the global router
left short of tracks. DRC counts the router's markers after fill.

2. Runs
=======

The runs are listed below in the order in which they were made. Runs that
decided something have a record of their own, named in the last column.

=== =============== ====== ======= ========= ======= ======== ====== ======== ==========================
Run Level           Stage  WNS ps  TNS ps    Hold ps Overflow DRC    Area um2 Record
=== =============== ====== ======= ========= ======= ======== ====== ======== ==========================
1   cre_bank        place  -220.2  -11828.0  -10.0   --       --     11115.5  run01_first_base.rst
1   cre_replication place  -81.6   -3691.5   -9.6    --       --     9625.3   run01_first_base.rst
1   cre_top         place  -330.0  -60310.6  -6.8    --       --     2246.4   run01_first_base.rst
2   cre_bank        place  -220.3  -12280.2  -10.5   0        --     11074.4  run02_scan_out_gate.rst
2   cre_replication place  -80.3   -4084.1   -7.0    0        --     9615.1   run02_scan_out_gate.rst
2   cre_top         place  -261.6  -13914.3  -6.8    --       --     2224.6   run02_scan_out_gate.rst
3   cre_top         place  -256.9  -12952.9  -6.8    266      --     2229.1   run03_top_pins.rst
4   cre_top         place  -250.0  -9401.0   -6.4    0        --     2186.5   run03_top_pins.rst
5   cre_top         place  -228.2  -8203.7   -7.0    0        --     2161.0   run03_top_pins.rst
6   cre_bank        place  -220.3  -17035.6  -10.5   --       --     11129.8  run06_bank_effort.rst
7   cre_replication place  -57.8   -1892.5   -9.5    0        --     9630.9   run07_queue_gap.rst
8   cre_top         place  -283.9  -15652.8  -6.8    --       --     2184.8   run03_top_pins.rst
9   cre_top         place  -190.1  -7929.7   -6.8    0        --     2181.4   run03_top_pins.rst
10  cre_bank        cts    -293.2  -355251.8 0.8     --       --     12076.2  run10_bank_tree.rst
11  cre_replication place  -62.1   -2496.4   -9.5    --       --     9609.7   run11_supply_grid.rst
12  cre_bank        place  -220.6  -13595.2  -10.5   0        --     11064.0  run12_base_placement.rst
12  cre_replication place  -56.9   -1847.5   -9.6    0        --     9623.3   run12_base_placement.rst
12  cre_top         place  -206.1  -9318.3   -6.7    0        --     2179.7   run12_base_placement.rst
13  cre_bank        place  -220.7  -441.3    -10.3   --       --     11411.0  run13_bank_new_netlist.rst
14  cre_bank        place  23.3    0.0       -10.9   --       --     11088.8  run14_new_chain_counts.rst
14  cre_replication place  28.9    0.0       -6.9    --       --     9586.8   run14_new_chain_counts.rst
14  cre_top         place  16.3    0.0       -6.8    --       --     2232.7   run14_new_chain_counts.rst
16  cre_bank        finish +11.5   0.0       +11.8   0        0      11480.0  run16_partition_routing.rst
16  cre_replication finish -0.2    -0.2      +7.7    0        0      10812.0  run16_partition_routing.rst
17  cre_bank        finish +11.9   0.0       +11.1   0        0      11578.4  run16_partition_routing.rst
17  cre_replication finish +0.2    0.0       +8.2    0        0      10551.1  run16_partition_routing.rst
18  cre_bank        finish +0.8    0.0       +10.4   0        0      11567.6  run16_partition_routing.rst
18  cre_replication finish +4.3    0.0       +8.3    0        0      10554.7  run16_partition_routing.rst
18  cre_top         finish -88.0   -15802.0  +8.0    0        0      3015.2   run18_top_routing.rst
19  cre_bank        finish +16.2   0.0       --      0        0      11486.8  run18_top_routing.rst
19  cre_replication finish -0.1    -0.1      --      0        0      10568.8  run18_top_routing.rst
19  cre_top         finish -96.6   -192.0    +8.0    0        0      2788.3   run18_top_routing.rst
20  cre_bank        finish +10.6   0.0       +10.7   0        0      11563.2  run18_top_routing.rst
20  cre_replication finish -0.1    -0.1      +8.1    0        0      11062.5  run18_top_routing.rst
20  cre_top         finish -116.3  -28909.0  +4.9    0        0      2852.2   run18_top_routing.rst
21  cre_top         finish -326.2  -7559.0   --      0        0      2906.6   run18_top_routing.rst
22  cre_top         finish -57.9   -474.2    +10.0   0        0      2870.9   run18_top_routing.rst
24  cre_replication finish -6.4    -27.0     -6.3    0        0      10815.8  run24_port_paths.rst
25  cre_replication finish -22.6   -45.2     +4.4    0        0      11137.8  run24_port_paths.rst
26  cre_replication finish -94.5   -13573.9  --      0        0      10846.2  run24_port_paths.rst
27  cre_replication finish -0.1    -0.1      +8.1    0        0      11062.5  run24_port_paths.rst
27  cre_top         finish +0.6    0.0       +8.2    0        0      2911.5   run24_port_paths.rst
28  cre_bank        finish +15.8   0.0       +6.3    0        0      11593.4  run24_port_paths.rst
28  cre_replication finish +1.2    0.0       +8.8    0        0      11096.8  run24_port_paths.rst
29  cre_bank        finish +3.0    0.0       +10.2   0        0      11501.1  run24_port_paths.rst
29  cre_replication finish +5.0    0.0       +4.8    0        0      10615.9  run24_port_paths.rst
30  cre_top         finish -114.0  -44846.7  +8.1    0        0      2986.8   run24_port_paths.rst
31  cre_replication finish -0.1    -0.1      +8.1    0        0      11062.5  run24_port_paths.rst
31  cre_top         finish -142.0  -49905.2  --      0        0      3101.4   run24_port_paths.rst
32  cre_replication finish +0.4    0.0       +8.3    0        0      10621.1  run24_port_paths.rst
32  cre_top         finish -98.1   -478.0    -1.9    0        80673  3107.0   run24_port_paths.rst
33  cre_bank        finish +10.6   0.0       +10.7   0        0      11563.2  run24_port_paths.rst
33  cre_replication finish -0.1    -0.1      +8.1    0        0      11062.5  run24_port_paths.rst
33  cre_top         finish +0.6    0.0       +8.2    0        0      2911.5   run24_port_paths.rst
34  cre_bank        finish +9.6    0.0       +1.3    0        0      11508.6  run34_memory_clocks.rst
34  cre_replication finish +1.0    0.0       +8.1    0        0      10635.1  run34_memory_clocks.rst
34  cre_top         finish +0.6    0.0       +1.7    0        0      2857.3   run34_memory_clocks.rst
35  cre_bank        finish +9.6    0.0       +1.3    0        0      11508.6  run35_port_clocks.rst
35  cre_replication finish +1.0    0.0       +8.1    0        0      10635.0  run35_port_clocks.rst
35  cre_top         finish +1.5    0.0       +8.4    0        0      2857.8   run35_port_clocks.rst
36  cre_bank        finish +9.2    0.0       +10.8   0        0      11540.5  run36_bank_hold.rst
36  cre_top         finish +3.7    0.0       +1.2    0        0      2840.8   run36_bank_hold.rst
37  cre_bank        finish +9.6    0.0       +1.3    0        0      11508.6  run36_bank_hold.rst
37  cre_top         finish +1.5    0.0       +8.4    0        0      2857.8   run36_bank_hold.rst
38A cre_replication groute -174.2  -16949.8  -50.8   14039    --     10821.9  run38_strip_outline.rst
38B cre_replication groute -226.0  -62804.6  +4.6    34373    --     10553.9  run38_strip_outline.rst
38C cre_replication groute -164.9  -30257.5  -12.1   11310    --     10996.8  run38_strip_outline.rst
38D cre_replication cts    -487.5  -26672.0  -443.8  --       --     10635.8  run38_strip_outline.rst
38E cre_replication groute -125.3  -8542.2   +1.0    9286     --     10994.6  run38_strip_outline.rst
38F cre_replication groute -69.6   -2149.6   +8.5    2853     --     10525.7  run38_strip_outline.rst
39  cre_bank        finish +9.2    0.0       +10.8   0        0      11540.5  run39_clock_plan.rst
39  cre_replication finish +1.0    0.0       +11.1   0        0      10638.3  run39_clock_plan.rst
39  cre_top         finish +0.3    0.0       +8.3    0        0      2957.3   run39_clock_plan.rst
40  cre_top         finish -0.9    --        +3.8    0        0      2862.3   run39_clock_plan.rst
41  cre_top         finish +10.2   0.0       +6.2    0        0      2864.6   run39_clock_plan.rst
42  cre_top         finish +2.9    0.0       -8.7    0        0      2842.8   run39_clock_plan.rst
43  cre_top         finish -18.5   -287.5    +2.3    0        0      2990.4   run39_clock_plan.rst
44  cre_top         finish +10.6   0.0       +8.9    0        0      2864.3   run39_clock_plan.rst
45  cre_top         finish +0.2    0.0       +8.6    0        0      2931.8   run39_clock_plan.rst
46  cre_bank        finish +9.2    0.0       +10.8   0        0      11540.5  run39_clock_plan.rst
46  cre_replication finish +1.0    0.0       +11.1   0        0      10638.3  run39_clock_plan.rst
46  cre_top         finish -3.2    -5.4      +8.3    0        0      2899.7   run39_clock_plan.rst
47  cre_bank        finish +16.8   0.0       +12.1   0        0      12556.7  run47_final_trial.rst
47  cre_replication finish +4.4    0.0       +10.4   0        0      11569.9  run47_final_trial.rst
47  cre_top         finish -11.8   -179.1    +5.4    0        0      2858.0   run47_final_trial.rst
48  cre_top base    finish -0.9    -0.9      +8.2    0        0      2902.4   run48_top_repair_margin.rst
48  cre_top final   finish -15.9   -907.7    +4.3    0        0      2849.6   run48_top_repair_margin.rst
49  cre_top final   cts    --      --        --      --       --     --       run48_top_repair_margin.rst
50  cre_top base    finish -0.9    -0.9      +8.2    0        0      2902.4   run48_top_repair_margin.rst
50  cre_top final   finish -15.9   -907.7    +4.3    0        0      2849.6   run48_top_repair_margin.rst
51  cre_replication finish +4.4    0.0       +10.4   0        0      11570.0  run48_top_repair_margin.rst
51  cre_top final   finish +0.5    0.0       +4.2    0        0      2810.1   run48_top_repair_margin.rst
52  cre_bank final  finish +10.5   0.0       +8.2    0        0      12495.0  run52_final_picker.rst
52  cre_top final   finish -1.4    -1.4      +6.9    0        0      2878.0   run52_final_picker.rst
53  cre_top final   finish -1.4    -1.4      +6.9    0        0      2878.0   run52_final_picker.rst
54  cre_bank base   finish +17.4   0.0       +10.4   0        0      11473.7  run54_done_report_trial.rst
54  cre_top base    cts    --      --        --      --       --     --       run54_done_report_trial.rst
54  cre_bank final  finish +0.2    0.0       +10.5   0        0      12428.5  run54_done_report_trial.rst
54  cre_top final   finish +1.3    0.0       +4.8    0        0      2827.5   run54_done_report_trial.rst
55  cre_bank base   finish +9.2    0.0       +10.8   0        0      11540.5  run55_release.rst
55  cre_replication finish +1.0    0.0       +11.1   0        0      10638.3  run55_release.rst
55  cre_top base    finish -0.9    -0.9      +8.2    0        0      2902.4   run55_release.rst
55  cre_bank final  finish +10.5   0.0       +8.2    0        0      12495.0  run55_release.rst
55  cre_replication finish +4.4    0.0       +10.4   0        0      11570.0  run55_release.rst
55  cre_top final   finish -1.4    -1.4      +6.9    0        0      2878.0   run55_release.rst
56  cre_top base    groute -133.4  -32789.8  --      --       --     --       run56_ingress_pool.rst
56  cre_top base    groute -134.4  -16124.9  --      --       --     --       run56_ingress_pool.rst
56  cre_top base    finish -207.8  -115177.1 +8.3    0        --     --       run56_ingress_pool.rst
56  cre_top base    finish -42.3   -11258.6  +7.9    0        --     3750.7   run56_ingress_pool.rst
57  cre_bank base   finish +7.2    0.0       +10.4   0        0      11316.0  run57_mends.rst
57  cre_replication finish +1.0    0.0       +11.1   0        0      10638.3  run57_mends.rst
57  cre_top base    finish +4.1    0.0       +10.0   0        0      2863.7   run57_mends.rst
57  cre_bank final  finish +4.0    0.0       +11.3   0        0      12508.6  run57_mends.rst
57  cre_replication finish +4.4    0.0       +10.4   0        0      11570.0  run57_mends.rst
57  cre_top final   finish -9.7    -13.1     +2.3    0        0      2892.7   run57_mends.rst
59  cre_top base    groute +8.7    0.0       +8.0    0        --     3586.9   run59_ingress_pool.rst
59  cre_top base    finish +4.2    0.0       +8.3    0        0      3599.1   run59_ingress_pool.rst
59  cre_top final   groute -0.7    -0.7      -8.0    0        --     3851.6   run59_ingress_pool.rst
59  cre_top final   finish +4.8    0.0       +8.4    0        0      3849.5   run59_ingress_pool.rst
61A cre_top final   finish -4.9    -24.1     -11.7   0        0      3874.3   run61_final_port_hold.rst
61B cre_top final   finish +5.0    0.0       -13.3   0        0      3943.6   run61_final_port_hold.rst
61C cre_top final   finish +3.2    0.0       +1.0    0        0      3944.9   run61_final_port_hold.rst
61D cre_top final   finish +5.0    0.0       +0.7    0        0      3945.0   run61_final_port_hold.rst
63  cre_bank base   groute +3.8    0.0       +8.7    0        --     11441.3  run63_kept_bit.rst
63  cre_bank base   finish +14.8   0.0       +11.3   0        0      11471.6  run63_kept_bit.rst
63  cre_bank final  groute +2.3    0.0       +9.5    0        --     12470.7  run63_kept_bit.rst
63  cre_bank final  finish +0.8    0.0       +11.3   0        0      12509.1  run63_kept_bit.rst
63  cre_top base    groute +10.7   0.0       +0.3    0        --     3685.8   run63_kept_bit.rst
63  cre_top base    finish +11.4   0.0       +2.7    0        0      3687.2   run63_kept_bit.rst
63  cre_top final   groute +2.1    0.0       +3.4    0        --     3659.6   run63_kept_bit.rst
63  cre_top final   finish +11.4   0.0       +8.2    0        0      3686.9   run63_kept_bit.rst
=== =============== ====== ======= ========= ======= ======== ====== ======== ==========================

Run 14 is the last placement-only run. Runs 16 to 37 take every level to
GDS. Run 33 rebuilt run 20's partitions and run 27's top cell for cell from
the committed flow. Run 34, with a clock buffer of its own for each memory
and the APB clock's scan chain on a fixed port pair, was the layout of the
base revision until run 35, which rebuilt every level from the committed
flow on a new machine (the bank and the strip up to detailed routing cell
for cell as in run 34) and took a single-load clock buffer off the strip's
one late port register. Run 36 repaired the bank's hold after its routed
tree repair and rebuilt the top, whose sign-off hold then failed, and run
37 took that repair back. Runs 38A to 38F are trials of the strip at
lower heights that stopped at global route (A to D at 54.0 um, E at 58.32
um, F at 62.64 um); their overflow is the router's count of gcell edges
short of free tracks. Runs 39 to 46 built the clock plan of the die; from
run 42 on, the top's slack is taken against its own port margins. Runs 44
and 45 rebuilt the top alone in a trial folder. Run 46 is the present
layout of the base revision. Run 47 is the first layout of the final drop,
in the base's floorplan. Runs 48 to 51 rebuilt the tops with a setup margin
before routing; run 49 stopped in the clock plan, run 50 rebuilt run 48 bit
for bit, and run 51 rebuilt the final drop's strip with one port buffer more. Run
52 is the present layout of the final drop's bank, after the picker's
turn fix, and run 53 stepped one delay cell of run 52's top down by a
scripted ECO; the final strip is run 51's. The base revision's
partitions are run 46's, cell for cell. Run 54 was a trial of the job table's
report in turn, in a scratch folder: the strips came out as in runs 46 and
51, and the base top stopped in its clock plan. Run 55 rebuilt both revisions
from a clean checkout on a new machine for the release, with the flow's
figures of runs 46, 48, 51, 52 and 53 and the committed views of both
revisions byte for byte; its replication rows are the base (first) and the
final drop (second). Run 56 tried a shared ingress pool at the base top (trials A to
D of its record, in that order), and run 57 laid out both revisions on the
mended bank and top RTL; its replication rows are the base (first) and the
final drop (second), cell for cell as runs 46 and 51. Run 59 laid out
the top of both revisions on the ingress pool, with the late changes of
commit 5ed32f7 at finish. Runs 61A to 61D are the final top's late
changes at finish on run 59's routed database, each from the same
detailed route; their hold is counted from the die's mean clock arrival. Run 63
laid out the bank and the top of both revisions on the bank's kept bit
(commit 750a450), the tops with the strip's clock step at finish; the base
top's hold is counted from the die's mean there, 19.3 ps before its own.
Run 13 placed the bank's newer netlist on
its own, since the other levels had not yet been synthesized with the new
chain counts.
