name,figure,value
brora_dpd,bench_core_cycles,26569
brora_dpd,bench_lag_lanes,4
brora_dpd,bench_largest_sum,1.69697e+11
brora_dpd,bench_latency_cycles,10
brora_dpd,bench_min_aclk_phase_ps,904
brora_dpd,bench_samples_per_cycle,8
brora_dpd,bench_update_cycles,22852
brora_dpd,bench_words_checked,25063
brora_dpd,cell_area_um2,14477.7
brora_dpd,core_area_um2,45737.1
brora_dpd,die_area_um2,47057
brora_dpd,excepted_endpoints,172
brora_dpd,exceptions,23
brora_dpd,hold_slack_ns,0.010328
brora_dpd,max_delays_ns,12.0668
brora_dpd,period_ns,0.90422
brora_dpd,power_mw,121.044
brora_dpd,setup_slack_ns,0.004784
brora_dpd,synth_cells,92125
brora_dpd,timed_endpoints,77033
brora_dpd,update_cycles_over_budget,-7116
brora_dpd,wire_length_um,768689
brora_dpd_metal,bench_core_cycles,26293
brora_dpd_metal,bench_lag_lanes,4
brora_dpd_metal,bench_largest_sum,1.68897e+11
brora_dpd_metal,bench_latency_cycles,10
brora_dpd_metal,bench_min_aclk_phase_ps,904
brora_dpd_metal,bench_samples_per_cycle,8
brora_dpd_metal,bench_update_cycles,22846
brora_dpd_metal,bench_words_checked,24806
brora_dpd_metal,cell_area_um2,14916.6
brora_dpd_metal,core_area_um2,46557.3
brora_dpd_metal,die_area_um2,47888.9
brora_dpd_metal,excepted_endpoints,172
brora_dpd_metal,exceptions,23
brora_dpd_metal,hold_slack_ns,0.004926
brora_dpd_metal,max_delays_ns,12.0668
brora_dpd_metal,period_ns,0.90422
brora_dpd_metal,power_mw,121.594
brora_dpd_metal,setup_slack_ns,0.010637
brora_dpd_metal,synth_cells,95953
brora_dpd_metal,timed_endpoints,76946
brora_dpd_metal,update_cycles_over_budget,-7122
brora_dpd_metal,wire_length_um,772662
