name,figure,value
spe,bench_accept_per_kcycle,1000
spe,bench_idle_end_ns,6777
spe,bench_idle_start_ns,4278
spe,bench_latency_cycles,13
spe,bench_load_end_ns,42517
spe,bench_load_start_ns,2518
spe,cell_area_um2,11806.9
spe,core_area_um2,283730
spe,die_area_um2,286176
spe,excepted_endpoints,140
spe,exceptions,14
spe,hold_slack_ns,-0.022578
spe,max_delays_ns,1
spe,period_ns,1
spe,power_mw,391.05
spe,setup_slack_ns,-3.01749
spe,synth_cells,67793
spe,timed_endpoints,58052
spe,wire_length_um,1.1664e+06
spe_slice,bench_accept_per_kcycle,1000
spe_slice,bench_idle_end_ns,6777
spe_slice,bench_idle_start_ns,4278
spe_slice,bench_latency_cycles,13
spe_slice,bench_load_end_ns,42517
spe_slice,bench_load_start_ns,2518
spe_slice,cell_area_um2,8233.6
spe_slice,core_area_um2,28440.9
spe_slice,die_area_um2,29174.8
spe_slice,excepted_endpoints,0
spe_slice,exceptions,2
spe_slice,hold_slack_ns,0.002
spe_slice,period_ns,1
spe_slice,power_mw,41.5
spe_slice,setup_slack_ns,-0.0489
spe_slice,synth_cells,42029
spe_slice,wire_length_um,657030
