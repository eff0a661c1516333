name,figure,value
woodpecker_tsr,bench_px_per_cycle,3.264
woodpecker_tsr,cell_area_um2,17568
woodpecker_tsr,core_area_um2,52794.6
woodpecker_tsr,die_area_um2,54261.1
woodpecker_tsr,excepted_endpoints,496
woodpecker_tsr,exceptions,17
woodpecker_tsr,hold_slack_ns,0.008447
woodpecker_tsr,max_delays_ns,15.7407
woodpecker_tsr,period_ns,0.7407
woodpecker_tsr,power_mw,141.213
woodpecker_tsr,setup_slack_ns,0.0151
woodpecker_tsr,std_cell_power_mw,44.3759
woodpecker_tsr,synth_cells,93732
woodpecker_tsr,timed_endpoints,107724
woodpecker_tsr,wire_length_um,1.01029e+06
