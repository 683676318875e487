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
feu_1100,bench_remote_latency_cycles,4
feu_1100,bench_sweep_latency_cycles,4
feu_1100,bench_updates_per_cycle,3.08
feu_1100,cell_area_um2,9854.08
feu_1100,core_area_um2,43401.3
feu_1100,die_area_um2,45299.2
feu_1100,excepted_endpoints,0
feu_1100,exceptions,2
feu_1100,hold_slack_ns,0.008706
feu_1100,period_ns,0.909
feu_1100,power_mw,149.486
feu_1100,setup_slack_ns,0.043742
feu_1100,synth_cells,50366
feu_1100,timed_endpoints,57602
feu_1100,wire_length_um,540181
feu_eco,bench_remote_latency_cycles,4
feu_eco,bench_sweep_latency_cycles,4
feu_eco,bench_updates_per_cycle,3.08
feu_eco,cell_area_um2,9759.41
feu_eco,core_area_um2,43401.3
feu_eco,die_area_um2,45299.2
feu_eco,excepted_endpoints,0
feu_eco,exceptions,2
feu_eco,hold_slack_ns,0.013252
feu_eco,period_ns,1
feu_eco,power_mw,135.976
feu_eco,setup_slack_ns,0.047715
feu_eco,synth_cells,48657
feu_eco,timed_endpoints,57602
feu_eco,wire_length_um,534058
feu_lp,bench_remote_latency_cycles,4
feu_lp,bench_sweep_latency_cycles,4
feu_lp,bench_updates_per_cycle,3.08
feu_lp,cell_area_um2,9258.85
feu_lp,core_area_um2,43401.3
feu_lp,die_area_um2,45299.2
feu_lp,excepted_endpoints,0
feu_lp,exceptions,2
feu_lp,hold_slack_ns,0.012445
feu_lp,logic_power_mw,23.6832
feu_lp,period_ns,1
feu_lp,power_mw,132.812
feu_lp,setup_slack_ns,0.048706
feu_lp,synth_cells,48657
feu_lp,timed_endpoints,57602
feu_lp,wire_length_um,542652
feu_sp,bench_remote_latency_cycles,4
feu_sp,bench_sweep_latency_cycles,4
feu_sp,bench_updates_per_cycle,3.08
feu_sp,cell_area_um2,9367.3
feu_sp,core_area_um2,43401.3
feu_sp,die_area_um2,45299.2
feu_sp,excepted_endpoints,0
feu_sp,exceptions,3
feu_sp,hold_slack_ns,0.007126
feu_sp,logic_power_mw,23.4475
feu_sp,period_ns,1
feu_sp,power_mw,132.57
feu_sp,setup_slack_ns,0.050087
feu_sp,synth_cells,48933
feu_sp,timed_endpoints,58547
feu_sp,wire_length_um,549436
