name,figure,value
htr_slice,bench_cycles,237876
htr_slice,bench_detect_latency_cycles,7
htr_slice,bench_full_load_end_ns,1.73051e+06
htr_slice,bench_full_load_start_ns,1.4889e+06
htr_slice,bench_hop_kernels,16
htr_slice,bench_hypothesis_checks_per_cycle,15.94
htr_slice,cell_area_um2,1.05923e+06
htr_slice,core_area_um2,1.71901e+06
htr_slice,die_area_um2,1.73983e+06
htr_slice,excepted_endpoints,0
htr_slice,exceptions,4
htr_slice,hold_slack_ns,0.008632
htr_slice,period_ns,7.35
htr_slice,power_mw,43.6263
htr_slice,setup_slack_ns,0.148629
htr_slice,synth_cells,38322
htr_slice,timed_endpoints,35140
htr_slice,wire_length_um,3.07716e+06
htr_top,bench_cycles,237876
htr_top,bench_detect_latency_cycles,7
htr_top,bench_full_load_end_ns,1.73051e+06
htr_top,bench_full_load_start_ns,1.4889e+06
htr_top,bench_hop_kernels,16
htr_top,bench_hypothesis_checks_per_cycle,15.94
htr_top,cell_area_um2,521232
htr_top,core_area_um2,8.18105e+06
htr_top,detect_latency_spread_cycles,0
htr_top,die_area_um2,8.42859e+06
htr_top,excepted_endpoints,1721
htr_top,exceptions,12
htr_top,hold_slack_ns,0.029789
htr_top,hypothesis_check_efficiency,0.99625
htr_top,max_delays_ns,84.1
htr_top,period_ns,7.35
htr_top,power_mw,183.309
htr_top,setup_slack_ns,-0.083052
htr_top,synth_cells,12002
htr_top,timed_endpoints,21186
htr_top,wire_length_um,2.94843e+06
