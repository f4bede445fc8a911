name,figure,value
rxlink,bench_block_cycles,4733
rxlink,bench_mbist_cycles,5256
rxlink,cell_area_um2,690660
rxlink,core_area_um2,2.29023e+06
rxlink,die_area_um2,2.35793e+06
rxlink,excepted_endpoints,12
rxlink,exceptions,10
rxlink,hold_slack_ns,0.012051
rxlink,max_delays_ns,8
rxlink,period_ns,8
rxlink,power_mw,52.5392
rxlink,setup_slack_ns,0.5726
rxlink,synth_cells,33165
rxlink,timed_endpoints,50766
rxlink,wire_length_um,2.90643e+06
tormentil,bench_block_cycles,4733
tormentil,bench_mbist_cycles,5256
tormentil,cell_area_um2,768023
tormentil,core_area_um2,1.18249e+07
tormentil,die_area_um2,1.25882e+07
tormentil,excepted_endpoints,1300
tormentil,exceptions,15
tormentil,hold_slack_ns,0.015314
tormentil,max_delays_ns,8
tormentil,period_ns,8
tormentil,power_mw,255.479
tormentil,setup_slack_ns,-0.127387
tormentil,synth_cells,36065
tormentil,timed_endpoints,60330
tormentil,wire_length_um,3.69012e+06
