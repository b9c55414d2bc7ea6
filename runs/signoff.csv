name,figure,value
txs,bench_credit_latency_cycles,5
txs,bench_egress_gbps,109.05
txs,bench_egress_words_per_cycle,1
txs,bench_header_latency_cycles,12
txs,cell_area_um2,8839.72
txs,core_area_um2,35220.3
txs,die_area_um2,36304.3
txs,excepted_endpoints,2056
txs,exceptions,12
txs,hold_slack_ns,0.005215
txs,max_delays_ns,1.111
txs,period_ns,1.111
txs,power_mw,67.3731
txs,setup_slack_ns,0.053709
txs,synth_cells,47210
txs,timed_endpoints,44926
txs,wire_length_um,659469
txs_1g,bench_credit_latency_cycles,5
txs_1g,bench_egress_gbps,121.25
txs_1g,bench_egress_words_per_cycle,1
txs_1g,bench_flush_bound_cycles,639
txs_1g,bench_flush_max_cycles,307
txs_1g,bench_flush_min_margin_cycles,14
txs_1g,bench_flush_min_words_per_cycle,0.7557
txs_1g,bench_flush_priority_top_share_min,1
txs_1g,bench_flush_priority_wrr_share_max,0.8
txs_1g,bench_flush_priority_wrr_share_min,0.8
txs_1g,bench_flush_words_bound_cycles,161
txs_1g,bench_flush_words_max_cycles,75
txs_1g,bench_flush_words_min_margin_cycles,86
txs_1g,bench_flush_words_min_words_per_cycle,1
txs_1g,bench_header_latency_cycles,12
txs_1g,bench_pause_priority_top_share_min,0.69
txs_1g,bench_pause_priority_wrr_share_max,0.8
txs_1g,bench_pause_priority_wrr_share_min,0.8
txs_1g,bench_refill_priority_min_words_per_cycle,1
txs_1g,bench_refill_priority_top_share_min,1
txs_1g,bench_refill_priority_wrr_share_max,0.8
txs_1g,bench_refill_priority_wrr_share_min,0.8
txs_1g,cell_area_um2,8633.14
txs_1g,core_area_um2,35220.3
txs_1g,die_area_um2,36304.3
txs_1g,excepted_endpoints,2056
txs_1g,exceptions,12
txs_1g,hold_slack_ns,0.005645
txs_1g,logic_power_mw,15.2909
txs_1g,max_delays_ns,1
txs_1g,period_ns,1
txs_1g,power_mw,68.4952
txs_1g,setup_slack_ns,0.022015
txs_1g,synth_cells,49921
txs_1g,timed_endpoints,45070
txs_1g,wire_length_um,681186
txs_clock,bench_credit_latency_cycles,5
txs_clock,bench_egress_gbps,109.05
txs_clock,bench_egress_words_per_cycle,1
txs_clock,bench_flush_bound_cycles,611
txs_clock,bench_flush_max_cycles,307
txs_clock,bench_flush_min_margin_cycles,14
txs_clock,bench_flush_min_words_per_cycle,0.7557
txs_clock,bench_flush_priority_top_share_min,1
txs_clock,bench_flush_priority_wrr_share_max,0.8
txs_clock,bench_flush_priority_wrr_share_min,0.8
txs_clock,bench_flush_words_bound_cycles,321
txs_clock,bench_flush_words_max_cycles,75
txs_clock,bench_flush_words_min_margin_cycles,87
txs_clock,bench_flush_words_min_words_per_cycle,1
txs_clock,bench_header_latency_cycles,12
txs_clock,bench_pause_priority_top_share_min,0.69
txs_clock,bench_pause_priority_wrr_share_max,0.8
txs_clock,bench_pause_priority_wrr_share_min,0.8
txs_clock,bench_refill_priority_min_words_per_cycle,1
txs_clock,bench_refill_priority_top_share_min,1
txs_clock,bench_refill_priority_wrr_share_max,0.8
txs_clock,bench_refill_priority_wrr_share_min,0.8
txs_clock,cell_area_um2,8399.42
txs_clock,core_area_um2,35220.3
txs_clock,die_area_um2,36304.3
txs_clock,excepted_endpoints,2056
txs_clock,exceptions,12
txs_clock,hold_slack_ns,0.0081
txs_clock,logic_power_mw,13.758
txs_clock,max_delays_ns,1.111
txs_clock,period_ns,1.111
txs_clock,power_mw,65.8666
txs_clock,setup_slack_ns,0.024695
txs_clock,synth_cells,46984
txs_clock,timed_endpoints,45070
txs_clock,wire_length_um,674332
txs_flush,bench_credit_latency_cycles,5
txs_flush,bench_egress_gbps,109.05
txs_flush,bench_egress_words_per_cycle,1
txs_flush,bench_flush_bound_cycles,611
txs_flush,bench_flush_max_cycles,307
txs_flush,bench_flush_min_margin_cycles,14
txs_flush,bench_flush_min_words_per_cycle,0.7557
txs_flush,bench_flush_priority_top_share_min,1
txs_flush,bench_flush_priority_wrr_share_max,0.8
txs_flush,bench_flush_priority_wrr_share_min,0.8
txs_flush,bench_flush_words_bound_cycles,321
txs_flush,bench_flush_words_max_cycles,75
txs_flush,bench_flush_words_min_margin_cycles,87
txs_flush,bench_flush_words_min_words_per_cycle,1
txs_flush,bench_header_latency_cycles,12
txs_flush,bench_pause_priority_top_share_min,0.5
txs_flush,bench_pause_priority_wrr_share_max,0.8
txs_flush,bench_pause_priority_wrr_share_min,0.8
txs_flush,cell_area_um2,8902.97
txs_flush,core_area_um2,35220.3
txs_flush,die_area_um2,36304.3
txs_flush,excepted_endpoints,2056
txs_flush,exceptions,12
txs_flush,hold_slack_ns,0.005215
txs_flush,max_delays_ns,1.111
txs_flush,period_ns,1.111
txs_flush,power_mw,67.4024
txs_flush,setup_slack_ns,0.050009
txs_flush,synth_cells,47078
txs_flush,timed_endpoints,45002
txs_flush,wire_length_um,663759
txs_power,bench_credit_latency_cycles,5
txs_power,bench_egress_gbps,109.05
txs_power,bench_egress_words_per_cycle,1
txs_power,bench_flush_bound_cycles,611
txs_power,bench_flush_max_cycles,307
txs_power,bench_flush_min_margin_cycles,14
txs_power,bench_flush_min_words_per_cycle,0.7557
txs_power,bench_flush_priority_top_share_min,1
txs_power,bench_flush_priority_wrr_share_max,0.8
txs_power,bench_flush_priority_wrr_share_min,0.8
txs_power,bench_flush_words_bound_cycles,321
txs_power,bench_flush_words_max_cycles,75
txs_power,bench_flush_words_min_margin_cycles,87
txs_power,bench_flush_words_min_words_per_cycle,1
txs_power,bench_header_latency_cycles,12
txs_power,bench_pause_priority_top_share_min,0.69
txs_power,bench_pause_priority_wrr_share_max,0.8
txs_power,bench_pause_priority_wrr_share_min,0.8
txs_power,bench_refill_priority_min_words_per_cycle,1
txs_power,bench_refill_priority_top_share_min,1
txs_power,bench_refill_priority_wrr_share_max,0.8
txs_power,bench_refill_priority_wrr_share_min,0.8
txs_power,cell_area_um2,8395.86
txs_power,core_area_um2,35220.3
txs_power,die_area_um2,36304.3
txs_power,excepted_endpoints,2056
txs_power,exceptions,12
txs_power,hold_slack_ns,0.008014
txs_power,logic_power_mw,13.773
txs_power,max_delays_ns,1.111
txs_power,period_ns,1.111
txs_power,power_mw,65.8822
txs_power,setup_slack_ns,0.022291
txs_power,synth_cells,46984
txs_power,timed_endpoints,45070
txs_power,wire_length_um,673980
txs_refill,bench_credit_latency_cycles,5
txs_refill,bench_egress_gbps,109.05
txs_refill,bench_egress_words_per_cycle,1
txs_refill,bench_flush_bound_cycles,611
txs_refill,bench_flush_max_cycles,307
txs_refill,bench_flush_min_margin_cycles,14
txs_refill,bench_flush_min_words_per_cycle,0.7557
txs_refill,bench_flush_priority_top_share_min,1
txs_refill,bench_flush_priority_wrr_share_max,0.8
txs_refill,bench_flush_priority_wrr_share_min,0.8
txs_refill,bench_flush_words_bound_cycles,321
txs_refill,bench_flush_words_max_cycles,75
txs_refill,bench_flush_words_min_margin_cycles,87
txs_refill,bench_flush_words_min_words_per_cycle,1
txs_refill,bench_header_latency_cycles,12
txs_refill,bench_pause_priority_top_share_min,0.69
txs_refill,bench_pause_priority_wrr_share_max,0.8
txs_refill,bench_pause_priority_wrr_share_min,0.8
txs_refill,bench_refill_priority_min_words_per_cycle,1
txs_refill,bench_refill_priority_top_share_min,1
txs_refill,bench_refill_priority_wrr_share_max,0.8
txs_refill,bench_refill_priority_wrr_share_min,0.8
txs_refill,cell_area_um2,8917.49
txs_refill,core_area_um2,35220.3
txs_refill,die_area_um2,36304.3
txs_refill,excepted_endpoints,2056
txs_refill,exceptions,12
txs_refill,hold_slack_ns,0.003365
txs_refill,max_delays_ns,1.111
txs_refill,period_ns,1.111
txs_refill,power_mw,67.4202
txs_refill,setup_slack_ns,0.056249
txs_refill,synth_cells,46984
txs_refill,timed_endpoints,45070
txs_refill,wire_length_um,664781
txs_repair,bench_credit_latency_cycles,5
txs_repair,bench_egress_gbps,109.05
txs_repair,bench_egress_words_per_cycle,1
txs_repair,bench_flush_bound_cycles,611
txs_repair,bench_flush_max_cycles,307
txs_repair,bench_flush_min_margin_cycles,14
txs_repair,bench_flush_min_words_per_cycle,0.7557
txs_repair,bench_flush_priority_top_share_min,1
txs_repair,bench_flush_priority_wrr_share_max,0.8
txs_repair,bench_flush_priority_wrr_share_min,0.8
txs_repair,bench_flush_words_bound_cycles,321
txs_repair,bench_flush_words_max_cycles,75
txs_repair,bench_flush_words_min_margin_cycles,87
txs_repair,bench_flush_words_min_words_per_cycle,1
txs_repair,bench_header_latency_cycles,12
txs_repair,bench_pause_priority_top_share_min,0.69
txs_repair,bench_pause_priority_wrr_share_max,0.8
txs_repair,bench_pause_priority_wrr_share_min,0.8
txs_repair,bench_refill_priority_min_words_per_cycle,1
txs_repair,bench_refill_priority_top_share_min,1
txs_repair,bench_refill_priority_wrr_share_max,0.8
txs_repair,bench_refill_priority_wrr_share_min,0.8
txs_repair,cell_area_um2,8533.89
txs_repair,core_area_um2,35220.3
txs_repair,die_area_um2,36304.3
txs_repair,excepted_endpoints,2056
txs_repair,exceptions,12
txs_repair,hold_slack_ns,0.010273
txs_repair,logic_power_mw,13.6219
txs_repair,max_delays_ns,1.111
txs_repair,period_ns,1.111
txs_repair,power_mw,65.7334
txs_repair,setup_slack_ns,0.023122
txs_repair,synth_cells,49930
txs_repair,timed_endpoints,44950
txs_repair,wire_length_um,714850
txs_repair_1g,bench_credit_latency_cycles,5
txs_repair_1g,bench_egress_gbps,121.25
txs_repair_1g,bench_egress_words_per_cycle,1
txs_repair_1g,bench_flush_bound_cycles,639
txs_repair_1g,bench_flush_max_cycles,307
txs_repair_1g,bench_flush_min_margin_cycles,14
txs_repair_1g,bench_flush_min_words_per_cycle,0.7557
txs_repair_1g,bench_flush_priority_top_share_min,1
txs_repair_1g,bench_flush_priority_wrr_share_max,0.8
txs_repair_1g,bench_flush_priority_wrr_share_min,0.8
txs_repair_1g,bench_flush_words_bound_cycles,161
txs_repair_1g,bench_flush_words_max_cycles,75
txs_repair_1g,bench_flush_words_min_margin_cycles,86
txs_repair_1g,bench_flush_words_min_words_per_cycle,1
txs_repair_1g,bench_header_latency_cycles,12
txs_repair_1g,bench_pause_priority_top_share_min,0.69
txs_repair_1g,bench_pause_priority_wrr_share_max,0.8
txs_repair_1g,bench_pause_priority_wrr_share_min,0.8
txs_repair_1g,bench_refill_priority_min_words_per_cycle,1
txs_repair_1g,bench_refill_priority_top_share_min,1
txs_repair_1g,bench_refill_priority_wrr_share_max,0.8
txs_repair_1g,bench_refill_priority_wrr_share_min,0.8
txs_repair_1g,cell_area_um2,9264.23
txs_repair_1g,core_area_um2,35220.3
txs_repair_1g,die_area_um2,36304.3
txs_repair_1g,excepted_endpoints,2056
txs_repair_1g,exceptions,12
txs_repair_1g,hold_slack_ns,0.010859
txs_repair_1g,logic_power_mw,15.4207
txs_repair_1g,max_delays_ns,1
txs_repair_1g,period_ns,1
txs_repair_1g,power_mw,68.6249
txs_repair_1g,setup_slack_ns,0.010253
txs_repair_1g,synth_cells,51720
txs_repair_1g,timed_endpoints,44948
txs_repair_1g,wire_length_um,717541
