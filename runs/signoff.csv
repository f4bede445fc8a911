name,figure,value
rxlink,bench_block_cycles,4733
rxlink,bench_mbist_cycles,5256
rxlink,cell_area_um2,706990
rxlink,core_area_um2,2.29023e+06
rxlink,die_area_um2,2.35793e+06
rxlink,excepted_endpoints,12
rxlink,exceptions,10
rxlink,hold_slack_ns,0.165437
rxlink,max_delays_ns,8
rxlink,period_ns,8
rxlink,power_mw,51.0333
rxlink,setup_slack_ns,0.640504
rxlink,synth_cells,33165
rxlink,timed_endpoints,50766
rxlink,wire_length_um,2.93134e+06
tormentil,bench_block_cycles,4733
tormentil,bench_mbist_cycles,5256
tormentil,cell_area_um2,817413
tormentil,core_area_um2,1.18249e+07
tormentil,die_area_um2,1.25882e+07
tormentil,excepted_endpoints,1440
tormentil,exceptions,15
tormentil,hold_slack_ns,0.169183
tormentil,max_delays_ns,8
tormentil,period_ns,8
tormentil,power_mw,251.598
tormentil,setup_slack_ns,0.144477
tormentil,synth_cells,36124
tormentil,timed_endpoints,60386
tormentil,wire_length_um,3.70666e+06
