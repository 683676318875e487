name,figure,value
feu,bench_remote_latency_cycles,4
feu,bench_sweep_latency_cycles,4
feu,bench_updates_per_cycle,3.08
feu,cell_area_um2,9618.31
feu,core_area_um2,43401.3
feu,die_area_um2,45299.2
feu,excepted_endpoints,0
feu,exceptions,2
feu,hold_slack_ns,0.002101
feu,period_ns,1
feu,power_mw,136.186
feu,setup_slack_ns,0.060029
feu,synth_cells,50358
feu,timed_endpoints,57594
feu,wire_length_um,510557
