name,figure,value
dda_chip,bench_latency_cycles,13699
dda_chip,cell_area_um2,1.09181e+06
dda_chip,core_area_um2,5.85253e+06
dda_chip,die_area_um2,1.00819e+07
dda_chip,excepted_endpoints,7450
dda_chip,exceptions,20
dda_chip,hold_slack_ns,0.032365
dda_chip,max_delays_ns,10
dda_chip,multicycles,3
dda_chip,period_ns,10
dda_chip,power_mw,74.702
dda_chip,setup_slack_ns,-0.023201
dda_chip,synth_cells,56899
dda_chip,timed_endpoints,54450
dda_chip,wire_length_um,4.05172e+06
