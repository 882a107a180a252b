name,figure,value
cre_bank,bench_copy_rate,1
cre_bank,bench_cycles,35866
cre_bank,bench_notification_rate,0.955
cre_bank,bench_onebank_copy_rate,1
cre_bank,bench_onebank_multicast_intake,1
cre_bank,bench_round_latency_cycles,13
cre_bank,bench_starve_other_lane_rate,1
cre_bank,bench_sustained_end_ns,12571
cre_bank,bench_sustained_start_ns,10571
cre_bank,cell_area_um2,11471.6
cre_bank,core_area_um2,28419.1
cre_bank,die_area_um2,28620.7
cre_bank,excepted_endpoints,0
cre_bank,exceptions,5
cre_bank,hold_slack_ns,0.010682
cre_bank,period_ns,0.8
cre_bank,power_mw,102.005
cre_bank,setup_slack_ns,0.018465
cre_bank,synth_cells,69979
cre_bank,timed_endpoints,52885
cre_bank,wire_length_um,602796
cre_bank-final,bench_copy_rate,1
cre_bank-final,bench_cycles,35802
cre_bank-final,bench_final_class0_rate,0.125
cre_bank-final,bench_final_class1_rate,0.875
cre_bank-final,bench_final_class_ratio,6.987
cre_bank-final,bench_final_drain_class0_words,8
cre_bank-final,bench_final_entries_pick_class_ratio,7
cre_bank-final,bench_final_held_lane_class1_rate,0.25
cre_bank-final,bench_final_held_round_latency_cycles,12
cre_bank-final,bench_final_one_bank_class_ratio,7.021
cre_bank-final,bench_final_other_lane_class1_rate,0.937
cre_bank-final,bench_final_pick_class_ratio,7
cre_bank-final,bench_notification_rate,0.961
cre_bank-final,bench_onebank_copy_rate,1
cre_bank-final,bench_onebank_multicast_intake,0.995
cre_bank-final,bench_round_latency_cycles,12
cre_bank-final,bench_starve_other_lane_rate,1
cre_bank-final,bench_sustained_end_ns,12571
cre_bank-final,bench_sustained_start_ns,10571
cre_bank-final,cell_area_um2,12509.1
cre_bank-final,core_area_um2,28419.1
cre_bank-final,die_area_um2,28620.7
cre_bank-final,excepted_endpoints,0
cre_bank-final,exceptions,5
cre_bank-final,hold_slack_ns,0.011061
cre_bank-final,period_ns,0.8
cre_bank-final,power_mw,105.478
cre_bank-final,setup_slack_ns,0.005271
cre_bank-final,synth_cells,79280
cre_bank-final,timed_endpoints,55851
cre_bank-final,wire_length_um,673645
cre_replication,bench_copy_rate,1
cre_replication,bench_cycles,35866
cre_replication,bench_notification_rate,0.955
cre_replication,bench_onebank_copy_rate,1
cre_replication,bench_onebank_multicast_intake,1
cre_replication,bench_round_latency_cycles,13
cre_replication,bench_starve_other_lane_rate,1
cre_replication,bench_sustained_end_ns,12571
cre_replication,bench_sustained_start_ns,10571
cre_replication,cell_area_um2,10638.3
cre_replication,core_area_um2,26929.8
cre_replication,die_area_um2,27344.1
cre_replication,excepted_endpoints,0
cre_replication,exceptions,5
cre_replication,hold_slack_ns,0.00521
cre_replication,period_ns,0.8
cre_replication,power_mw,114.298
cre_replication,setup_slack_ns,0.005897
cre_replication,synth_cells,44197
cre_replication,timed_endpoints,74940
cre_replication,wire_length_um,707351
cre_replication-final,bench_copy_rate,1
cre_replication-final,bench_cycles,35802
cre_replication-final,bench_final_class0_rate,0.125
cre_replication-final,bench_final_class1_rate,0.875
cre_replication-final,bench_final_class_ratio,6.987
cre_replication-final,bench_final_drain_class0_words,8
cre_replication-final,bench_final_entries_pick_class_ratio,7
cre_replication-final,bench_final_held_lane_class1_rate,0.25
cre_replication-final,bench_final_held_round_latency_cycles,12
cre_replication-final,bench_final_one_bank_class_ratio,7.021
cre_replication-final,bench_final_other_lane_class1_rate,0.937
cre_replication-final,bench_final_pick_class_ratio,7
cre_replication-final,bench_notification_rate,0.961
cre_replication-final,bench_onebank_copy_rate,1
cre_replication-final,bench_onebank_multicast_intake,0.995
cre_replication-final,bench_round_latency_cycles,12
cre_replication-final,bench_starve_other_lane_rate,1
cre_replication-final,bench_sustained_end_ns,12571
cre_replication-final,bench_sustained_start_ns,10571
cre_replication-final,cell_area_um2,11570
cre_replication-final,core_area_um2,26929.8
cre_replication-final,die_area_um2,27344.1
cre_replication-final,excepted_endpoints,0
cre_replication-final,exceptions,5
cre_replication-final,hold_slack_ns,0.008571
cre_replication-final,period_ns,0.8
cre_replication-final,power_mw,112.284
cre_replication-final,setup_slack_ns,0.004537
cre_replication-final,synth_cells,49891
cre_replication-final,timed_endpoints,77680
cre_replication-final,wire_length_um,797991
cre_top,bench_copy_rate,1
cre_top,bench_cycles,35866
cre_top,bench_notification_rate,0.955
cre_top,bench_onebank_copy_rate,1
cre_top,bench_onebank_multicast_intake,1
cre_top,bench_round_latency_cycles,13
cre_top,bench_starve_other_lane_rate,1
cre_top,bench_sustained_end_ns,12571
cre_top,bench_sustained_start_ns,10571
cre_top,cell_area_um2,3687.22
cre_top,core_area_um2,166784
cre_top,die_area_um2,167228
cre_top,excepted_endpoints,719
cre_top,exceptions,22
cre_top,hold_slack_ns,0.007152
cre_top,max_delays_ns,17.4
cre_top,period_ns,0.8
cre_top,power_mw,533.925
cre_top,setup_slack_ns,0.013162
cre_top,synth_cells,14739
cre_top,timed_endpoints,24106
cre_top,wire_length_um,535992
cre_top-final,bench_copy_rate,1
cre_top-final,bench_cycles,35802
cre_top-final,bench_final_class0_rate,0.125
cre_top-final,bench_final_class1_rate,0.875
cre_top-final,bench_final_class_ratio,6.987
cre_top-final,bench_final_drain_class0_words,8
cre_top-final,bench_final_entries_pick_class_ratio,7
cre_top-final,bench_final_held_lane_class1_rate,0.25
cre_top-final,bench_final_held_round_latency_cycles,12
cre_top-final,bench_final_one_bank_class_ratio,7.021
cre_top-final,bench_final_other_lane_class1_rate,0.937
cre_top-final,bench_final_pick_class_ratio,7
cre_top-final,bench_notification_rate,0.961
cre_top-final,bench_onebank_copy_rate,1
cre_top-final,bench_onebank_multicast_intake,0.995
cre_top-final,bench_round_latency_cycles,12
cre_top-final,bench_starve_other_lane_rate,1
cre_top-final,bench_sustained_end_ns,12571
cre_top-final,bench_sustained_start_ns,10571
cre_top-final,cell_area_um2,3686.87
cre_top-final,core_area_um2,166784
cre_top-final,die_area_um2,167228
cre_top-final,excepted_endpoints,721
cre_top-final,exceptions,22
cre_top-final,hold_slack_ns,0.008166
cre_top-final,max_delays_ns,17.4
cre_top-final,period_ns,0.8
cre_top-final,power_mw,545.415
cre_top-final,setup_slack_ns,0.010762
cre_top-final,synth_cells,14611
cre_top-final,timed_endpoints,24219
cre_top-final,wire_length_um,525708
