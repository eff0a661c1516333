name,figure,value
woodpecker_tsr,bench_px_per_cycle,3.264
woodpecker_tsr,bench_step_cycles,572.3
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
woodpecker_tsr_8k60,bench_px_per_cycle,1.645
woodpecker_tsr_8k60,bench_step_cycles,567
woodpecker_tsr_8k60,cell_area_um2,9310.51
woodpecker_tsr_8k60,core_area_um2,26447.8
woodpecker_tsr_8k60,die_area_um2,27555
woodpecker_tsr_8k60,excepted_endpoints,496
woodpecker_tsr_8k60,exceptions,17
woodpecker_tsr_8k60,hold_slack_ns,0.010224
woodpecker_tsr_8k60,max_delays_ns,15.7407
woodpecker_tsr_8k60,period_ns,0.7407
woodpecker_tsr_8k60,power_mw,72.1989
woodpecker_tsr_8k60,setup_slack_ns,0.031325
woodpecker_tsr_8k60,std_cell_power_mw,23.8079
woodpecker_tsr_8k60,synth_cells,48557
woodpecker_tsr_8k60,timed_endpoints,58426
woodpecker_tsr_8k60,wire_length_um,518072
