name,figure,value
colusa_bpd,bench_cycles,81925
colusa_bpd,bench_iteration_cycles,592
colusa_bpd,bench_peel_check_cycles,8
colusa_bpd,cell_area_um2,10368.9
colusa_bpd,core_area_um2,39267.5
colusa_bpd,die_area_um2,41023.6
colusa_bpd,excepted_endpoints,844
colusa_bpd,exceptions,14
colusa_bpd,hold_slack_ns,0.008029
colusa_bpd,max_delays_ns,11
colusa_bpd,period_ns,1
colusa_bpd,power_mw,83.427
colusa_bpd,setup_slack_ns,0.054559
colusa_bpd,synth_cells,64155
colusa_bpd,timed_endpoints,59468
colusa_bpd,wire_length_um,506424
colusa_bpd_eco,bench_cycles,81925
colusa_bpd_eco,bench_iteration_cycles,592
colusa_bpd_eco,bench_peel_check_cycles,8
colusa_bpd_eco,cell_area_um2,10368.9
colusa_bpd_eco,core_area_um2,39267.5
colusa_bpd_eco,die_area_um2,41023.6
colusa_bpd_eco,excepted_endpoints,848
colusa_bpd_eco,exceptions,14
colusa_bpd_eco,hold_slack_ns,0.007997
colusa_bpd_eco,max_delays_ns,11
colusa_bpd_eco,period_ns,1
colusa_bpd_eco,power_mw,83.4385
colusa_bpd_eco,setup_slack_ns,0.054324
colusa_bpd_eco,synth_cells,64373
colusa_bpd_eco,timed_endpoints,59474
colusa_bpd_eco,wire_length_um,508264
