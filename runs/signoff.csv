name,figure,value
colusa_bpd,bench_cycles,81925
colusa_bpd,bench_iteration_cycles,592
colusa_bpd,bench_peel_check_cycles,8
colusa_bpd,cell_area_um2,10274.9
colusa_bpd,core_area_um2,39267.5
colusa_bpd,die_area_um2,41023.6
colusa_bpd,excepted_endpoints,844
colusa_bpd,exceptions,14
colusa_bpd,hold_slack_ns,0.006653
colusa_bpd,max_delays_ns,11
colusa_bpd,period_ns,1
colusa_bpd,power_mw,156.393
colusa_bpd,setup_slack_ns,0.050863
colusa_bpd,synth_cells,63511
colusa_bpd,timed_endpoints,59296
colusa_bpd,wire_length_um,495398
