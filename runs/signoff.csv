name,figure,value
dda_chip,bench_latency_cycles,13699
dda_chip,cell_area_um2,1.10023e+06
dda_chip,core_area_um2,5.85253e+06
dda_chip,die_area_um2,1.00819e+07
dda_chip,excepted_endpoints,7442
dda_chip,exceptions,20
dda_chip,hold_slack_ns,0.061065
dda_chip,max_delays_ns,10
dda_chip,multicycles,3
dda_chip,period_ns,10
dda_chip,power_mw,74.5862
dda_chip,setup_slack_ns,0.452218
dda_chip,synth_cells,57905
dda_chip,timed_endpoints,54634
dda_chip,wire_length_um,4.10569e+06
