name,figure,value
rxeq_tile,cell_area_um2,3187.03
rxeq_tile,core_area_um2,5322.28
rxeq_tile,die_area_um2,5361.71
rxeq_tile,excepted_endpoints,4066
rxeq_tile,exceptions,3
rxeq_tile,hold_slack_ns,0.008743
rxeq_tile,multicycles,21
rxeq_tile,period_ns,0.853333
rxeq_tile,power_mw,14.3899
rxeq_tile,setup_slack_ns,0.026771
rxeq_tile,synth_cells,22378
rxeq_tile,timed_endpoints,10359
rxeq_tile,wire_length_um,107982
rxeq_top,bench_decision_latency_cycles,13
rxeq_top,bench_ted_latency_cycles,16
rxeq_top,bench_words_per_cycle,1
rxeq_top,cell_area_um2,4964.69
rxeq_top,core_area_um2,132695
rxeq_top,die_area_um2,133060
rxeq_top,excepted_endpoints,9285
rxeq_top,exceptions,20
rxeq_top,hold_slack_ns,0.006585
rxeq_top,max_delays_ns,9.85333
rxeq_top,period_ns,0.853333
rxeq_top,power_mw,265.141
rxeq_top,setup_slack_ns,0.000785
rxeq_top,synth_cells,28503
rxeq_top,timed_endpoints,36669
rxeq_top,wire_length_um,804249
