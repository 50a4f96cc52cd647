name,figure,value
fornax_lnk,bench_cycles_per_event,256
fornax_lnk,bench_latency_cycles,272
fornax_lnk,bench_sustained_end_ns,199792
fornax_lnk,bench_sustained_start_ns,187510
fornax_lnk,cell_area_um2,9622
fornax_lnk,core_area_um2,35006.2
fornax_lnk,die_area_um2,35835.7
fornax_lnk,excepted_endpoints,972
fornax_lnk,exceptions,13
fornax_lnk,hold_slack_ns,0.017743
fornax_lnk,max_delays_ns,10.98
fornax_lnk,period_ns,0.98
fornax_lnk,power_mw,24.7365
fornax_lnk,setup_slack_ns,0.05077
fornax_lnk,synth_cells,55356
fornax_lnk,timed_endpoints,59711
fornax_lnk,wire_length_um,564158
fornax_lnk8,bench_cycles_per_event,256
fornax_lnk8,bench_latency_cycles,273
fornax_lnk8,bench_sustained_end_ns,199792
fornax_lnk8,bench_sustained_start_ns,187510
fornax_lnk8,cell_area_um2,12404.7
fornax_lnk8,core_area_um2,40183.8
fornax_lnk8,die_area_um2,41072.3
fornax_lnk8,excepted_endpoints,972
fornax_lnk8,exceptions,13
fornax_lnk8,hold_slack_ns,0.017009
fornax_lnk8,max_delays_ns,10.98
fornax_lnk8,period_ns,0.98
fornax_lnk8,power_mw,25.2578
fornax_lnk8,setup_slack_ns,0.033881
fornax_lnk8,synth_cells,71547
fornax_lnk8,timed_endpoints,75824
fornax_lnk8,wire_length_um,733662
fornax_lnk8_b,bench_cycles_per_event,256
fornax_lnk8_b,bench_latency_cycles,273
fornax_lnk8_b,bench_sustained_end_ns,199792
fornax_lnk8_b,bench_sustained_start_ns,187510
fornax_lnk8_b,cell_area_um2,12404.7
fornax_lnk8_b,core_area_um2,40183.8
fornax_lnk8_b,die_area_um2,41072.3
fornax_lnk8_b,eco_instances_pct,0.0145787
fornax_lnk8_b,excepted_endpoints,972
fornax_lnk8_b,exceptions,13
fornax_lnk8_b,hold_slack_ns,0.017009
fornax_lnk8_b,max_delays_ns,10.943
fornax_lnk8_b,period_ns,0.943
fornax_lnk8_b,power_mw,25.3663
fornax_lnk8_b,setup_slack_ns,0.041544
fornax_lnk8_b,synth_cells,71547
fornax_lnk8_b,timed_endpoints,75824
fornax_lnk8_b,wire_length_um,733662
fornax_lnk8_c,bench_cycles_per_event,256
fornax_lnk8_c,bench_latency_cycles,273
fornax_lnk8_c,bench_sustained_end_ns,199792
fornax_lnk8_c,bench_sustained_start_ns,187510
fornax_lnk8_c,cell_area_um2,12404.7
fornax_lnk8_c,core_area_um2,40183.8
fornax_lnk8_c,die_area_um2,41072.3
fornax_lnk8_c,eco_instances_pct,0.0425211
fornax_lnk8_c,excepted_endpoints,972
fornax_lnk8_c,exceptions,13
fornax_lnk8_c,hold_slack_ns,0.017009
fornax_lnk8_c,max_delays_ns,10.869
fornax_lnk8_c,period_ns,0.869
fornax_lnk8_c,power_mw,25.6137
fornax_lnk8_c,setup_slack_ns,0.004586
fornax_lnk8_c,synth_cells,71547
fornax_lnk8_c,timed_endpoints,75824
fornax_lnk8_c,wire_length_um,733662
fornax_lnk_b,bench_cycles_per_event,256
fornax_lnk_b,bench_latency_cycles,272
fornax_lnk_b,bench_sustained_end_ns,199792
fornax_lnk_b,bench_sustained_start_ns,187510
fornax_lnk_b,cell_area_um2,9622
fornax_lnk_b,core_area_um2,35006.2
fornax_lnk_b,die_area_um2,35835.7
fornax_lnk_b,eco_instances_pct,0.00158937
fornax_lnk_b,excepted_endpoints,972
fornax_lnk_b,exceptions,13
fornax_lnk_b,hold_slack_ns,0.017743
fornax_lnk_b,max_delays_ns,10.943
fornax_lnk_b,period_ns,0.943
fornax_lnk_b,power_mw,24.8323
fornax_lnk_b,setup_slack_ns,0.043842
fornax_lnk_b,synth_cells,55356
fornax_lnk_b,timed_endpoints,59711
fornax_lnk_b,wire_length_um,564158
fornax_lnk_c,bench_cycles_per_event,256
fornax_lnk_c,bench_latency_cycles,272
fornax_lnk_c,bench_sustained_end_ns,199792
fornax_lnk_c,bench_sustained_start_ns,187510
fornax_lnk_c,cell_area_um2,9622
fornax_lnk_c,core_area_um2,35006.2
fornax_lnk_c,die_area_um2,35835.7
fornax_lnk_c,eco_instances_pct,0.00158937
fornax_lnk_c,excepted_endpoints,972
fornax_lnk_c,exceptions,13
fornax_lnk_c,hold_slack_ns,0.017743
fornax_lnk_c,max_delays_ns,10.869
fornax_lnk_c,period_ns,0.869
fornax_lnk_c,power_mw,25.0506
fornax_lnk_c,setup_slack_ns,0.006841
fornax_lnk_c,synth_cells,55356
fornax_lnk_c,timed_endpoints,59711
fornax_lnk_c,wire_length_um,564158
