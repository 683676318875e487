name,figure,value
feu,bench_remote_latency_cycles,4
feu,bench_sweep_latency_cycles,4
feu,bench_updates_per_cycle,3.08
feu,cell_area_um2,9757.13
feu,core_area_um2,43401.3
feu,die_area_um2,45299.2
feu,excepted_endpoints,0
feu,exceptions,2
feu,hold_slack_ns,0.012839
feu,period_ns,1
feu,power_mw,135.971
feu,setup_slack_ns,0.063229
feu,synth_cells,50358
feu,timed_endpoints,57594
feu,wire_length_um,533777
