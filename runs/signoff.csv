name,figure,value
dda_chip,bench_latency_cycles,13697
dda_chip,cell_area_um2,1.08013e+06
dda_chip,core_area_um2,5.85253e+06
dda_chip,die_area_um2,1.00819e+07
dda_chip,excepted_endpoints,7550
dda_chip,exceptions,20
dda_chip,hold_slack_ns,0.074527
dda_chip,max_delays_ns,10
dda_chip,multicycles,3
dda_chip,period_ns,10
dda_chip,power_mw,60.3635
dda_chip,setup_slack_ns,0.503719
dda_chip,synth_cells,57845
dda_chip,timed_endpoints,55200
dda_chip,wire_length_um,4.14544e+06
dda_chip_eco,bench_latency_cycles,13697
dda_chip_eco,cell_area_um2,1.08235e+06
dda_chip_eco,core_area_um2,5.85253e+06
dda_chip_eco,die_area_um2,1.00819e+07
dda_chip_eco,excepted_endpoints,7550
dda_chip_eco,exceptions,20
dda_chip_eco,hold_slack_ns,0.074527
dda_chip_eco,max_delays_ns,10
dda_chip_eco,multicycles,3
dda_chip_eco,period_ns,10
dda_chip_eco,power_mw,60.41
dda_chip_eco,setup_slack_ns,0.503719
dda_chip_eco,synth_cells,57854
dda_chip_eco,timed_endpoints,55248
dda_chip_eco,wire_length_um,4.15458e+06
dda_chip_metal,bench_latency_cycles,13697
dda_chip_metal,cell_area_um2,1.08235e+06
dda_chip_metal,core_area_um2,5.85253e+06
dda_chip_metal,die_area_um2,1.00819e+07
dda_chip_metal,excepted_endpoints,7550
dda_chip_metal,exceptions,20
dda_chip_metal,hold_slack_ns,0.074527
dda_chip_metal,max_delays_ns,10
dda_chip_metal,multicycles,3
dda_chip_metal,period_ns,10
dda_chip_metal,power_mw,60.41
dda_chip_metal,setup_slack_ns,0.503719
dda_chip_metal,synth_cells,57854
dda_chip_metal,timed_endpoints,55248
dda_chip_metal,wire_length_um,4.15458e+06
