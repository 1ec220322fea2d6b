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
