name,figure,value
wfq_slice,bench_migrating_deq_permille,973
wfq_slice,bench_migrating_enq_permille,981
wfq_slice,bench_pull_latency_max_cycles,4
wfq_slice,bench_steady_deq_permille,1000
wfq_slice,bench_steady_enq_permille,1000
wfq_slice,cell_area_um2,7367.89
wfq_slice,core_area_um2,21832.7
wfq_slice,die_area_um2,22646.5
wfq_slice,excepted_endpoints,0
wfq_slice,exceptions,4
wfq_slice,hold_slack_ns,0.018428
wfq_slice,period_ns,1.176
wfq_slice,power_mw,82.2614
wfq_slice,setup_slack_ns,0.005874
wfq_slice,synth_cells,57203
wfq_slice,timed_endpoints,27988
wfq_slice,wire_length_um,377899
wfq_slice_age,bench_migrating_deq_permille,973
wfq_slice_age,bench_migrating_enq_permille,981
wfq_slice_age,bench_pull_latency_max_cycles,4
wfq_slice_age,bench_steady_bank_deq_permille,1000
wfq_slice_age,bench_steady_bank_enq_permille,1000
wfq_slice_age,bench_steady_bank_ready_low_cycles,0
wfq_slice_age,bench_steady_burst_deq_permille,1000
wfq_slice_age,bench_steady_burst_enq_permille,1000
wfq_slice_age,bench_steady_burst_ready_low_cycles,0
wfq_slice_age,bench_steady_deq_permille,1000
wfq_slice_age,bench_steady_enq_permille,1000
wfq_slice_age,bench_steady_order_deq_permille,1000
wfq_slice_age,bench_steady_order_enq_permille,1000
wfq_slice_age,bench_steady_order_ready_low_cycles,0
wfq_slice_age,bench_steady_pair_deq_permille,1000
wfq_slice_age,bench_steady_pair_enq_permille,1000
wfq_slice_age,bench_steady_pair_ready_low_cycles,0
wfq_slice_age,cell_area_um2,8095.2
wfq_slice_age,core_area_um2,21832.7
wfq_slice_age,die_area_um2,22646.5
wfq_slice_age,excepted_endpoints,0
wfq_slice_age,exceptions,4
wfq_slice_age,hold_slack_ns,0.002958
wfq_slice_age,period_ns,1.176
wfq_slice_age,power_mw,83.7182
wfq_slice_age,setup_slack_ns,0.007886
wfq_slice_age,synth_cells,62741
wfq_slice_age,timed_endpoints,31832
wfq_slice_age,wire_length_um,449365
wfq_slice_eco,bench_migrating_deq_permille,973
wfq_slice_eco,bench_migrating_enq_permille,981
wfq_slice_eco,bench_pull_latency_max_cycles,4
wfq_slice_eco,bench_steady_deq_permille,1000
wfq_slice_eco,bench_steady_enq_permille,1000
wfq_slice_eco,cell_area_um2,7368.85
wfq_slice_eco,core_area_um2,21832.7
wfq_slice_eco,die_area_um2,22646.5
wfq_slice_eco,excepted_endpoints,0
wfq_slice_eco,exceptions,4
wfq_slice_eco,hold_slack_ns,0.017868
wfq_slice_eco,period_ns,1.176
wfq_slice_eco,power_mw,82.263
wfq_slice_eco,setup_slack_ns,0.006417
wfq_slice_eco,synth_cells,56833
wfq_slice_eco,timed_endpoints,27992
wfq_slice_eco,wire_length_um,378086
wfq_slice_scrub,bench_migrating_deq_permille,973
wfq_slice_scrub,bench_migrating_enq_permille,981
wfq_slice_scrub,bench_pull_latency_max_cycles,4
wfq_slice_scrub,bench_steady_bank_deq_permille,1000
wfq_slice_scrub,bench_steady_bank_enq_permille,1000
wfq_slice_scrub,bench_steady_bank_ready_low_cycles,0
wfq_slice_scrub,bench_steady_burst_deq_permille,1000
wfq_slice_scrub,bench_steady_burst_enq_permille,1000
wfq_slice_scrub,bench_steady_burst_ready_low_cycles,0
wfq_slice_scrub,bench_steady_deq_permille,1000
wfq_slice_scrub,bench_steady_enq_permille,1000
wfq_slice_scrub,bench_steady_order_deq_permille,1000
wfq_slice_scrub,bench_steady_order_enq_permille,1000
wfq_slice_scrub,bench_steady_order_ready_low_cycles,0
wfq_slice_scrub,bench_steady_pair_deq_permille,1000
wfq_slice_scrub,bench_steady_pair_enq_permille,1000
wfq_slice_scrub,bench_steady_pair_ready_low_cycles,0
wfq_slice_scrub,cell_area_um2,7380.6
wfq_slice_scrub,core_area_um2,21832.7
wfq_slice_scrub,die_area_um2,22646.5
wfq_slice_scrub,excepted_endpoints,0
wfq_slice_scrub,exceptions,4
wfq_slice_scrub,hold_slack_ns,0.01577
wfq_slice_scrub,period_ns,1.176
wfq_slice_scrub,power_mw,82.2895
wfq_slice_scrub,setup_slack_ns,0.006917
wfq_slice_scrub,synth_cells,56938
wfq_slice_scrub,timed_endpoints,28060
wfq_slice_scrub,wire_length_um,378991
wfq_slice_spare,bench_migrating_deq_permille,973
wfq_slice_spare,bench_migrating_enq_permille,981
wfq_slice_spare,bench_pull_latency_max_cycles,4
wfq_slice_spare,bench_steady_deq_permille,1000
wfq_slice_spare,bench_steady_enq_permille,1000
wfq_slice_spare,cell_area_um2,7463.04
wfq_slice_spare,core_area_um2,21832.7
wfq_slice_spare,die_area_um2,22646.5
wfq_slice_spare,excepted_endpoints,0
wfq_slice_spare,exceptions,4
wfq_slice_spare,hold_slack_ns,0.018373
wfq_slice_spare,period_ns,1.176
wfq_slice_spare,power_mw,82.264
wfq_slice_spare,setup_slack_ns,0.004711
wfq_slice_spare,synth_cells,56833
wfq_slice_spare,timed_endpoints,27992
wfq_slice_spare,wire_length_um,379374
wfq_top,bench_few_flow_deq_permille,842
wfq_top,bench_few_flow_enq_permille,841
wfq_top,bench_migrating_deq_permille,973
wfq_top,bench_migrating_enq_permille,981
wfq_top,bench_pull_latency_max_cycles,4
wfq_top,bench_steady_deq_permille,1000
wfq_top,bench_steady_enq_permille,1000
wfq_top,cell_area_um2,8272.4
wfq_top,core_area_um2,248894
wfq_top,die_area_um2,251170
wfq_top,excepted_endpoints,858
wfq_top,exceptions,10
wfq_top,hold_slack_ns,0.008099
wfq_top,max_delays_ns,1.176
wfq_top,period_ns,1.176
wfq_top,power_mw,665.118
wfq_top,setup_slack_ns,0.013327
wfq_top,synth_cells,32088
wfq_top,timed_endpoints,56136
wfq_top,wire_length_um,577749
wfq_top_eco,bench_few_flow_deq_permille,842
wfq_top_eco,bench_few_flow_enq_permille,841
wfq_top_eco,bench_migrating_deq_permille,973
wfq_top_eco,bench_migrating_enq_permille,981
wfq_top_eco,bench_pull_latency_max_cycles,4
wfq_top_eco,bench_steady_deq_permille,1000
wfq_top_eco,bench_steady_enq_permille,1000
wfq_top_eco,cell_area_um2,8272.4
wfq_top_eco,core_area_um2,248894
wfq_top_eco,die_area_um2,251170
wfq_top_eco,excepted_endpoints,858
wfq_top_eco,exceptions,10
wfq_top_eco,hold_slack_ns,0.008099
wfq_top_eco,max_delays_ns,1.176
wfq_top_eco,period_ns,1.176
wfq_top_eco,power_mw,665.13
wfq_top_eco,setup_slack_ns,0.013327
wfq_top_eco,synth_cells,32088
wfq_top_eco,timed_endpoints,56136
wfq_top_eco,wire_length_um,577749
wfq_top_scrub,bench_few_flow_deq_permille,842
wfq_top_scrub,bench_few_flow_enq_permille,841
wfq_top_scrub,bench_migrating_deq_permille,973
wfq_top_scrub,bench_migrating_enq_permille,981
wfq_top_scrub,bench_pull_latency_max_cycles,4
wfq_top_scrub,bench_steady_bank_deq_permille,1000
wfq_top_scrub,bench_steady_bank_enq_permille,1000
wfq_top_scrub,bench_steady_bank_ready_low_cycles,0
wfq_top_scrub,bench_steady_burst_deq_permille,1000
wfq_top_scrub,bench_steady_burst_enq_permille,1000
wfq_top_scrub,bench_steady_burst_ready_low_cycles,0
wfq_top_scrub,bench_steady_deq_permille,1000
wfq_top_scrub,bench_steady_enq_permille,1000
wfq_top_scrub,bench_steady_order_deq_permille,1000
wfq_top_scrub,bench_steady_order_enq_permille,1000
wfq_top_scrub,bench_steady_order_ready_low_cycles,0
wfq_top_scrub,bench_steady_pair_deq_permille,1000
wfq_top_scrub,bench_steady_pair_enq_permille,1000
wfq_top_scrub,bench_steady_pair_ready_low_cycles,0
wfq_top_scrub,cell_area_um2,8272.4
wfq_top_scrub,core_area_um2,248894
wfq_top_scrub,die_area_um2,251170
wfq_top_scrub,excepted_endpoints,858
wfq_top_scrub,exceptions,10
wfq_top_scrub,hold_slack_ns,0.008099
wfq_top_scrub,max_delays_ns,1.176
wfq_top_scrub,period_ns,1.176
wfq_top_scrub,power_mw,665.343
wfq_top_scrub,setup_slack_ns,0.013327
wfq_top_scrub,synth_cells,32088
wfq_top_scrub,timed_endpoints,56136
wfq_top_scrub,wire_length_um,577749
