name,figure,value
cme_engine,bench_one_thread_beats_per_kcycle,1000
cme_engine,bench_outbound_beats_per_kcycle,1000
cme_engine,bench_shared_buffer_results_per_kcycle,998
cme_engine,bench_stop_latency_cycles,2
cme_engine,bench_zero_word_beats_per_kcycle,1000
cme_engine,cell_area_um2,11406.6
cme_engine,core_area_um2,36346.9
cme_engine,die_area_um2,38375
cme_engine,excepted_endpoints,1652
cme_engine,exceptions,27
cme_engine,hold_slack_ns,0.017233
cme_engine,max_delays_ns,4.9822
cme_engine,period_ns,0.9411
cme_engine,power_mw,76.4306
cme_engine,setup_slack_ns,0.070669
cme_engine,synth_cells,48428
cme_engine,timed_endpoints,118541
cme_engine,wire_length_um,556114
cme_engine_1200,bench_one_thread_beats_per_kcycle,1000
cme_engine_1200,bench_outbound_beats_per_kcycle,1000
cme_engine_1200,bench_shared_buffer_results_per_kcycle,1000
cme_engine_1200,bench_stop_latency_cycles,2
cme_engine_1200,bench_zero_word_beats_per_kcycle,1000
cme_engine_1200,cell_area_um2,11244
cme_engine_1200,core_area_um2,36346.9
cme_engine_1200,die_area_um2,38375
cme_engine_1200,excepted_endpoints,1652
cme_engine_1200,exceptions,27
cme_engine_1200,hold_slack_ns,0.004566
cme_engine_1200,max_delays_ns,4.7666
cme_engine_1200,period_ns,0.8333
cme_engine_1200,power_mw,80.5158
cme_engine_1200,setup_slack_ns,0.036009
cme_engine_1200,synth_cells,48420
cme_engine_1200,timed_endpoints,118547
cme_engine_1200,wire_length_um,552039
cme_engine_2_1,bench_one_thread_beats_per_kcycle,1000
cme_engine_2_1,bench_outbound_beats_per_kcycle,1000
cme_engine_2_1,bench_shared_buffer_results_per_kcycle,1000
cme_engine_2_1,bench_stop_latency_cycles,2
cme_engine_2_1,bench_zero_word_beats_per_kcycle,1000
cme_engine_2_1,cell_area_um2,11301.1
cme_engine_2_1,core_area_um2,36346.9
cme_engine_2_1,die_area_um2,38375
cme_engine_2_1,excepted_endpoints,1652
cme_engine_2_1,exceptions,27
cme_engine_2_1,hold_slack_ns,0.010909
cme_engine_2_1,max_delays_ns,4.7666
cme_engine_2_1,period_ns,0.8333
cme_engine_2_1,power_mw,45.4776
cme_engine_2_1,setup_slack_ns,0.045165
cme_engine_2_1,synth_cells,48612
cme_engine_2_1,timed_endpoints,118589
cme_engine_2_1,wire_length_um,567835
cme_engine_3_0,bench_one_thread_beats_per_kcycle,1000
cme_engine_3_0,bench_outbound_beats_per_kcycle,1000
cme_engine_3_0,bench_shared_buffer_results_per_kcycle,1000
cme_engine_3_0,bench_stop_latency_cycles,2
cme_engine_3_0,bench_zero_word_beats_per_kcycle,1000
cme_engine_3_0,cell_area_um2,11235.2
cme_engine_3_0,core_area_um2,28904.8
cme_engine_3_0,die_area_um2,30670.1
cme_engine_3_0,excepted_endpoints,1652
cme_engine_3_0,exceptions,27
cme_engine_3_0,hold_slack_ns,0.010365
cme_engine_3_0,max_delays_ns,4.7666
cme_engine_3_0,period_ns,0.8333
cme_engine_3_0,power_mw,46.1376
cme_engine_3_0,setup_slack_ns,0.041736
cme_engine_3_0,synth_cells,48612
cme_engine_3_0,timed_endpoints,118589
cme_engine_3_0,wire_length_um,550190
cme_engine_3_1,bench_one_thread_beats_per_kcycle,1000
cme_engine_3_1,bench_outbound_beats_per_kcycle,1000
cme_engine_3_1,bench_shared_buffer_results_per_kcycle,1000
cme_engine_3_1,bench_stop_latency_cycles,2
cme_engine_3_1,bench_zero_word_beats_per_kcycle,1000
cme_engine_3_1,cell_area_um2,11286.6
cme_engine_3_1,core_area_um2,28904.8
cme_engine_3_1,die_area_um2,30670.1
cme_engine_3_1,excepted_endpoints,1656
cme_engine_3_1,exceptions,27
cme_engine_3_1,hold_slack_ns,0.008893
cme_engine_3_1,max_delays_ns,4.7666
cme_engine_3_1,period_ns,0.8333
cme_engine_3_1,power_mw,46.5436
cme_engine_3_1,setup_slack_ns,0.042209
cme_engine_3_1,synth_cells,48302
cme_engine_3_1,timed_endpoints,118625
cme_engine_3_1,wire_length_um,554272
