name,figure,value
dambulla_lmse,bench_dirty_stall_cycles,0
dambulla_lmse,bench_lookup_latency_cycles,4
dambulla_lmse,bench_save_scan_cycles,256
dambulla_lmse,cell_area_um2,8641.25
dambulla_lmse,core_area_um2,30893.7
dambulla_lmse,die_area_um2,32444.6
dambulla_lmse,excepted_endpoints,0
dambulla_lmse,exceptions,2
dambulla_lmse,hold_slack_ns,0.005485
dambulla_lmse,period_ns,0.909
dambulla_lmse,power_mw,145.201
dambulla_lmse,setup_slack_ns,0.018232
dambulla_lmse,synth_cells,52182
dambulla_lmse,timed_endpoints,44094
dambulla_lmse,wire_length_um,546228
dambulla_lmse_eco1,bench_dirty_stall_cycles,0
dambulla_lmse_eco1,bench_lookup_latency_cycles,4
dambulla_lmse_eco1,bench_save_scan_cycles,256
dambulla_lmse_eco1,cell_area_um2,8637.47
dambulla_lmse_eco1,core_area_um2,30893.7
dambulla_lmse_eco1,die_area_um2,32444.6
dambulla_lmse_eco1,excepted_endpoints,0
dambulla_lmse_eco1,exceptions,2
dambulla_lmse_eco1,hold_slack_ns,0.004778
dambulla_lmse_eco1,period_ns,0.909
dambulla_lmse_eco1,power_mw,146.514
dambulla_lmse_eco1,setup_slack_ns,0.010934
dambulla_lmse_eco1,synth_cells,52364
dambulla_lmse_eco1,timed_endpoints,43972
dambulla_lmse_eco1,wire_length_um,539655
