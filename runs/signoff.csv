name,figure,value
woodpecker_tsr,bench_px_per_cycle,3.264
woodpecker_tsr,cell_area_um2,18015.4
woodpecker_tsr,core_area_um2,52794.6
woodpecker_tsr,die_area_um2,54261.1
woodpecker_tsr,excepted_endpoints,496
woodpecker_tsr,exceptions,17
woodpecker_tsr,hold_slack_ns,0.009449
woodpecker_tsr,max_delays_ns,15.6667
woodpecker_tsr,period_ns,0.6667
woodpecker_tsr,power_mw,154.526
woodpecker_tsr,setup_slack_ns,0.020249
woodpecker_tsr,std_cell_power_mw,51.1368
woodpecker_tsr,synth_cells,95292
woodpecker_tsr,timed_endpoints,107724
woodpecker_tsr,wire_length_um,1.02511e+06
