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
