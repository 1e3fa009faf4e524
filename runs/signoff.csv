name,figure,value
rxeq_tile,cell_area_um2,3290.17
rxeq_tile,core_area_um2,5322.28
rxeq_tile,die_area_um2,5361.71
rxeq_tile,excepted_endpoints,4066
rxeq_tile,exceptions,3
rxeq_tile,hold_slack_ns,0.009852
rxeq_tile,multicycles,21
rxeq_tile,period_ns,0.853333
rxeq_tile,power_mw,14.755
rxeq_tile,setup_slack_ns,0.02211
rxeq_tile,synth_cells,22378
rxeq_tile,timed_endpoints,10359
rxeq_tile,wire_length_um,117580
