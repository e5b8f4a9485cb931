name,figure,value
rlq_slice-e,bench_burst_returns_per_cycle,2
rlq_slice-e,bench_burst_returns_per_cycle_slow_link,2
rlq_slice-e,bench_returns_per_cycle,2
rlq_slice-e,bench_returns_per_cycle_slow_link,2
rlq_slice-e,bench_virus_line_loads_per_cycle,0.031
rlq_slice-e,bench_virus_loads_per_cycle,0.499
rlq_slice-e,bench_wake_latency_cycles,7
rlq_slice-e,cell_area_um2,4326
rlq_slice-e,core_area_um2,17732.6
rlq_slice-e,die_area_um2,18333.4
rlq_slice-e,excepted_endpoints,0
rlq_slice-e,exceptions,2
rlq_slice-e,hold_slack_ns,0.002374
rlq_slice-e,period_ns,0.943
rlq_slice-e,power_mw,72.1884
rlq_slice-e,setup_slack_ns,0.000256
rlq_slice-e,synth_cells,21745
rlq_slice-e,timed_endpoints,32802
rlq_slice-e,wire_length_um,274920
rlq_slice-n,bench_burst_returns_per_cycle,2
rlq_slice-n,bench_burst_returns_per_cycle_slow_link,2
rlq_slice-n,bench_returns_per_cycle,2
rlq_slice-n,bench_returns_per_cycle_slow_link,2
rlq_slice-n,bench_virus_line_loads_per_cycle,0.031
rlq_slice-n,bench_virus_loads_per_cycle,0.499
rlq_slice-n,bench_wake_latency_cycles,7
rlq_slice-n,cell_area_um2,4277.66
rlq_slice-n,core_area_um2,17732.6
rlq_slice-n,die_area_um2,18333.4
rlq_slice-n,excepted_endpoints,0
rlq_slice-n,exceptions,2
rlq_slice-n,hold_slack_ns,0.00381
rlq_slice-n,period_ns,0.943
rlq_slice-n,power_mw,72.0771
rlq_slice-n,setup_slack_ns,0.005253
rlq_slice-n,synth_cells,21745
rlq_slice-n,timed_endpoints,32802
rlq_slice-n,wire_length_um,281106
rlq_top,bench_burst_returns_per_cycle,2
rlq_top,bench_burst_returns_per_cycle_slow_link,2
rlq_top,bench_returns_per_cycle,2
rlq_top,bench_returns_per_cycle_slow_link,2
rlq_top,bench_wake_latency_cycles,7
rlq_top,cell_area_um2,7292.35
rlq_top,core_area_um2,423148
rlq_top,die_area_um2,424570
rlq_top,excepted_endpoints,506
rlq_top,exceptions,14
rlq_top,hold_slack_ns,-0.631967
rlq_top,max_delays_ns,10.943
rlq_top,period_ns,0.943
rlq_top,power_mw,599.423
rlq_top,setup_slack_ns,-0.137049
rlq_top,synth_cells,35412
rlq_top,timed_endpoints,61387
rlq_top,wire_length_um,923805
