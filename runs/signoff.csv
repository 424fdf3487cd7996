name,figure,value
spe,bench_accept_per_kcycle,1000
spe,bench_idle_end_ns,6761
spe,bench_idle_start_ns,4262
spe,bench_latency_cycles,13
spe,bench_load_end_ns,17516
spe,bench_load_start_ns,1517
spe,cell_area_um2,11744.4
spe,core_area_um2,283730
spe,die_area_um2,286176
spe,excepted_endpoints,140
spe,exceptions,14
spe,hold_slack_ns,-0.006685
spe,max_delays_ns,1
spe,period_ns,1
spe,power_mw,452.351
spe,setup_slack_ns,-0.024847
spe,synth_cells,66903
spe,timed_endpoints,57674
spe,wire_length_um,1.182e+06
spe_slice,bench_accept_per_kcycle,1000
spe_slice,bench_idle_end_ns,6761
spe_slice,bench_idle_start_ns,4262
spe_slice,bench_latency_cycles,13
spe_slice,bench_load_end_ns,17516
spe_slice,bench_load_start_ns,1517
spe_slice,cell_area_um2,8083.41
spe_slice,core_area_um2,28440.9
spe_slice,die_area_um2,29174.8
spe_slice,excepted_endpoints,0
spe_slice,exceptions,2
spe_slice,hold_slack_ns,-0.003461
spe_slice,period_ns,1
spe_slice,power_mw,49.7437
spe_slice,setup_slack_ns,-0.069539
spe_slice,synth_cells,41138
spe_slice,timed_endpoints,42024
spe_slice,wire_length_um,640443
