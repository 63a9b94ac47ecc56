name,figure,value
salu,bench_cycles,13493
salu,bench_latency_cycles,8
salu,bench_updates_per_kcycle,4000
salu,bench_workload_end_ns,9495
salu,bench_workload_start_ns,7095
salu,cell_area_um2,3821.39
salu,core_area_um2,27715.4
salu,die_area_um2,28484.1
salu,excepted_endpoints,344
salu,exceptions,28
salu,hold_slack_ns,0.010888
salu,max_delays_ns,0.8
salu,period_ns,0.8
salu,power_mw,172.004
salu,setup_slack_ns,0.057922
salu,synth_cells,15620
salu,timed_endpoints,25066
salu,wire_length_um,246858
salu_eco,bench_cycles,13493
salu_eco,bench_latency_cycles,8
salu_eco,bench_updates_per_kcycle,4000
salu_eco,bench_workload_end_ns,9495
salu_eco,bench_workload_start_ns,7095
salu_eco,cell_area_um2,3821.39
salu_eco,core_area_um2,27715.4
salu_eco,die_area_um2,28484.1
salu_eco,excepted_endpoints,344
salu_eco,exceptions,28
salu_eco,hold_slack_ns,0.010888
salu_eco,max_delays_ns,0.8
salu_eco,period_ns,0.8
salu_eco,power_mw,172.004
salu_eco,setup_slack_ns,0.057922
salu_eco,synth_cells,15648
salu_eco,timed_endpoints,25066
salu_eco,wire_length_um,246922
salu_eco3,bench_cycles,13493
salu_eco3,bench_latency_cycles,8
salu_eco3,bench_updates_per_kcycle,4000
salu_eco3,bench_workload_end_ns,9495
salu_eco3,bench_workload_start_ns,7095
salu_eco3,cell_area_um2,3821.39
salu_eco3,core_area_um2,27715.4
salu_eco3,die_area_um2,28484.1
salu_eco3,excepted_endpoints,340
salu_eco3,exceptions,28
salu_eco3,hold_slack_ns,0.010888
salu_eco3,max_delays_ns,0.8
salu_eco3,period_ns,0.8
salu_eco3,power_mw,172.004
salu_eco3,setup_slack_ns,0.057922
salu_eco3,synth_cells,15749
salu_eco3,timed_endpoints,25062
salu_eco3,wire_length_um,246921
salu_unit,bench_cycles,13493
salu_unit,bench_latency_cycles,8
salu_unit,bench_updates_per_kcycle,4000
salu_unit,bench_workload_end_ns,9495
salu_unit,bench_workload_start_ns,7095
salu_unit,cell_area_um2,1273.74
salu_unit,core_area_um2,3845.78
salu_unit,die_area_um2,4122.92
salu_unit,excepted_endpoints,0
salu_unit,exceptions,2
salu_unit,hold_slack_ns,0.009327
salu_unit,period_ns,0.8
salu_unit,power_mw,37.8575
salu_unit,setup_slack_ns,0.047827
salu_unit,synth_cells,6099
salu_unit,timed_endpoints,7070
salu_unit,wire_length_um,67946.8
salu_unit_eco,bench_cycles,13493
salu_unit_eco,bench_latency_cycles,8
salu_unit_eco,bench_updates_per_kcycle,4000
salu_unit_eco,bench_workload_end_ns,9495
salu_unit_eco,bench_workload_start_ns,7095
salu_unit_eco,cell_area_um2,1273.74
salu_unit_eco,core_area_um2,3845.78
salu_unit_eco,die_area_um2,4122.92
salu_unit_eco,excepted_endpoints,0
salu_unit_eco,exceptions,2
salu_unit_eco,hold_slack_ns,0.009327
salu_unit_eco,period_ns,0.8
salu_unit_eco,power_mw,37.8575
salu_unit_eco,setup_slack_ns,0.047827
salu_unit_eco,synth_cells,6099
salu_unit_eco,timed_endpoints,7070
salu_unit_eco,wire_length_um,67946.8
