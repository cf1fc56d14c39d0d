name,figure,value
cpr,bench_cycles,2389
cpr,bench_idle_end_ns,1694.16
cpr,bench_idle_start_ns,1183.68
cpr,bench_latency_cycles,140
cpr,bench_load_end_ns,1056.06
cpr,bench_load_start_ns,162.716
cpr,bench_symbols_per_cycle,8
cpr,cell_area_um2,13139.4
cpr,core_area_um2,21949.3
cpr,die_area_um2,23325.7
cpr,excepted_endpoints,4
cpr,exceptions,5
cpr,hold_slack_ns,0.01165
cpr,max_delays_ns,0.3
cpr,period_ns,0.709
cpr,power_mw,102.198
cpr,setup_slack_ns,0.010554
cpr,synth_cells,79628
cpr,timed_endpoints,73389
cpr,wire_length_um,401441
cpr_eco,bench_cycles,2389
cpr_eco,bench_idle_end_ns,1694.16
cpr_eco,bench_idle_start_ns,1183.68
cpr_eco,bench_latency_cycles,140
cpr_eco,bench_load_end_ns,1056.06
cpr_eco,bench_load_start_ns,162.716
cpr_eco,bench_symbols_per_cycle,8
cpr_eco,cell_area_um2,13139.4
cpr_eco,core_area_um2,21949.3
cpr_eco,die_area_um2,23325.7
cpr_eco,excepted_endpoints,4
cpr_eco,exceptions,5
cpr_eco,hold_slack_ns,0.010947
cpr_eco,max_delays_ns,0.3
cpr_eco,period_ns,0.709
cpr_eco,power_mw,101.183
cpr_eco,setup_slack_ns,0.006267
cpr_eco,synth_cells,79628
cpr_eco,timed_endpoints,73389
cpr_eco,wire_length_um,401441
