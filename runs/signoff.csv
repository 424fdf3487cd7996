name,figure,value
spe_slice,bench_accept_per_kcycle,1000
spe_slice,bench_idle_end_ns,6761
spe_slice,bench_idle_start_ns,4262
spe_slice,bench_latency_cycles,13
spe_slice,bench_load_end_ns,17516
spe_slice,bench_load_start_ns,1517
spe_slice,cell_area_um2,8005.11
spe_slice,core_area_um2,26579.5
spe_slice,die_area_um2,27289.2
spe_slice,excepted_endpoints,0
spe_slice,exceptions,2
spe_slice,hold_slack_ns,-0.029137
spe_slice,period_ns,1
spe_slice,power_mw,49.5197
spe_slice,setup_slack_ns,-0.475965
spe_slice,synth_cells,41138
spe_slice,timed_endpoints,42024
spe_slice,wire_length_um,664594
