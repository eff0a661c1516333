name,figure,value
woodpecker_tsr,bench_px_per_cycle,3.264
woodpecker_tsr,cell_area_um2,17415.3
woodpecker_tsr,core_area_um2,52794.6
woodpecker_tsr,die_area_um2,54261.1
woodpecker_tsr,excepted_endpoints,392
woodpecker_tsr,exceptions,17
woodpecker_tsr,hold_slack_ns,0.008447
woodpecker_tsr,max_delays_ns,15.7407
woodpecker_tsr,period_ns,0.7407
woodpecker_tsr,power_mw,140.948
woodpecker_tsr,setup_slack_ns,0.018004
woodpecker_tsr,synth_cells,90669
woodpecker_tsr,timed_endpoints,107168
woodpecker_tsr,wire_length_um,1.00009e+06
