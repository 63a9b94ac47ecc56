name,figure,value
salu,bench_cycles,11511
salu,bench_latency_cycles,8
salu,bench_updates_per_kcycle,4000
salu,bench_workload_end_ns,10209
salu,bench_workload_start_ns,7209
salu,cell_area_um2,3619.21
salu,core_area_um2,26210.8
salu,die_area_um2,26958.4
salu,excepted_endpoints,344
salu,exceptions,28
salu,hold_slack_ns,0.010061
salu,max_delays_ns,1
salu,period_ns,1
salu,power_mw,139.065
salu,setup_slack_ns,0.069771
salu,synth_cells,12554
salu,timed_endpoints,19568
salu,wire_length_um,306255
salu_unit,bench_cycles,11511
salu_unit,bench_latency_cycles,8
salu_unit,bench_updates_per_kcycle,4000
salu_unit,bench_workload_end_ns,10209
salu_unit,bench_workload_start_ns,7209
salu_unit,cell_area_um2,1077.05
salu_unit,core_area_um2,3600.9
salu_unit,die_area_um2,3869.17
salu_unit,excepted_endpoints,0
salu_unit,exceptions,1
salu_unit,hold_slack_ns,0.011604
salu_unit,period_ns,1
salu_unit,power_mw,30.1931
salu_unit,setup_slack_ns,0.045016
salu_unit,synth_cells,5371
salu_unit,timed_endpoints,7284
salu_unit,wire_length_um,64170.8
