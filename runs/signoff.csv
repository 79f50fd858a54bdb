name,figure,value
vlu,bench_load_gbps,54.4
vlu,bench_load_latency_cycles,6
vlu,bench_workload_from_ns,763.8
vlu,bench_workload_to_ns,2175
vlu,cell_area_um2,6778.58
vlu,core_area_um2,152753
vlu,die_area_um2,154789
vlu,excepted_endpoints,26
vlu,exceptions,7
vlu,hold_slack_ns,0.002525
vlu,max_delays_ns,1.176
vlu,period_ns,1.176
vlu,power_mw,222.156
vlu,setup_slack_ns,0.009544
vlu,synth_cells,24130
vlu,timed_endpoints,49917
vlu,wire_length_um,1.19946e+06
vlu_bank,bench_load_gbps,54.4
vlu_bank,bench_load_latency_cycles,6
vlu_bank,bench_workload_from_ns,763.8
vlu_bank,bench_workload_to_ns,2175
vlu_bank,cell_area_um2,2706.84
vlu_bank,core_area_um2,10398.1
vlu_bank,die_area_um2,10862.2
vlu_bank,excepted_endpoints,0
vlu_bank,exceptions,1
vlu_bank,hold_slack_ns,0.009539
vlu_bank,period_ns,1.176
vlu_bank,power_mw,25.97
vlu_bank,setup_slack_ns,0.126043
vlu_bank,synth_cells,12709
vlu_bank,timed_endpoints,17212
vlu_bank,wire_length_um,197224
vlu_eco_a,bench_load_gbps,54.4
vlu_eco_a,bench_load_latency_cycles,6
vlu_eco_a,bench_workload_from_ns,763.8
vlu_eco_a,bench_workload_to_ns,2175
vlu_eco_a,cell_area_um2,6942.86
vlu_eco_a,core_area_um2,152753
vlu_eco_a,die_area_um2,154789
vlu_eco_a,eco_cells_added_or_moved,1367
vlu_eco_a,excepted_endpoints,26
vlu_eco_a,exceptions,7
vlu_eco_a,hold_slack_ns,0.00292
vlu_eco_a,max_delays_ns,1.176
vlu_eco_a,period_ns,1.176
vlu_eco_a,power_mw,222.41
vlu_eco_a,setup_slack_ns,-0.211735
vlu_eco_a,synth_cells,24318
vlu_eco_a,timed_endpoints,49917
vlu_eco_a,wire_length_um,1.22249e+06
