name,figure,value
woodpecker_tsr,bench_px_per_cycle,3.264
woodpecker_tsr,cell_area_um2,18674.8
woodpecker_tsr,core_area_um2,52794.6
woodpecker_tsr,die_area_um2,54261.1
woodpecker_tsr,excepted_endpoints,394
woodpecker_tsr,exceptions,17
woodpecker_tsr,hold_slack_ns,0.009032
woodpecker_tsr,max_delays_ns,15.7407
woodpecker_tsr,period_ns,0.7407
woodpecker_tsr,power_mw,153.739
woodpecker_tsr,setup_slack_ns,0.022402
woodpecker_tsr,synth_cells,97861
woodpecker_tsr,timed_endpoints,114107
woodpecker_tsr,wire_length_um,1.13768e+06
