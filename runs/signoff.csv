name,figure,value
rxlink,bench_block_cycles,3185
rxlink,bench_mbist_cycles,5256
rxlink,bench_mbist_end_ns,113783
rxlink,bench_mbist_start_ns,72433
rxlink,cell_area_um2,729741
rxlink,core_area_um2,2.28206e+06
rxlink,die_area_um2,2.34961e+06
rxlink,excepted_endpoints,16
rxlink,exceptions,9
rxlink,hold_slack_ns,0.163291
rxlink,max_delays_ns,8
rxlink,period_ns,8
rxlink,power_mw,66.5114
rxlink,setup_slack_ns,0.35296
rxlink,synth_cells,35136
rxlink,timed_endpoints,57941
rxlink,wire_length_um,3.05409e+06
tormentil,bench_block_cycles,3185
tormentil,bench_mbist_cycles,5256
tormentil,bench_mbist_end_ns,113783
tormentil,bench_mbist_start_ns,72433
tormentil,cell_area_um2,790113
tormentil,core_area_um2,1.18078e+07
tormentil,die_area_um2,1.25707e+07
tormentil,excepted_endpoints,20593
tormentil,exceptions,16
tormentil,hold_slack_ns,0.161959
tormentil,max_delays_ns,48
tormentil,period_ns,8
tormentil,power_mw,329.122
tormentil,setup_slack_ns,-0.81535
tormentil,synth_cells,37270
tormentil,timed_endpoints,66466
tormentil,wire_length_um,3.67014e+06
tormentil_block_gap,bench_block_cycles,3185
tormentil_block_gap,bench_mbist_cycles,5256
tormentil_block_gap,bench_mbist_end_ns,113783
tormentil_block_gap,bench_mbist_start_ns,72433
tormentil_block_gap,cell_area_um2,797973
tormentil_block_gap,core_area_um2,1.18078e+07
tormentil_block_gap,die_area_um2,1.25707e+07
tormentil_block_gap,excepted_endpoints,20846
tormentil_block_gap,exceptions,16
tormentil_block_gap,hold_slack_ns,0.157678
tormentil_block_gap,max_delays_ns,48
tormentil_block_gap,period_ns,8
tormentil_block_gap,power_mw,329.707
tormentil_block_gap,setup_slack_ns,0.089179
tormentil_block_gap,synth_cells,37536
tormentil_block_gap,timed_endpoints,66851
tormentil_block_gap,wire_length_um,3.79521e+06
