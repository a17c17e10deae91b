name,figure,value
hpd_part,bench_cycles,28053
hpd_part,bench_host_wait_max_cycles,254
hpd_part,bench_idle_end_ns,195776
hpd_part,bench_idle_start_ns,150780
hpd_part,bench_loop_latency_cycles,869
hpd_part,bench_mac_lanes,1
hpd_part,bench_receive_end_ns,247556
hpd_part,bench_receive_start_ns,234814
hpd_part,bench_wave_bits_per_cycle,512
hpd_part,bench_workload_end_ns,210405
hpd_part,bench_workload_start_ns,115683
hpd_part,cell_area_um2,492403
hpd_part,core_area_um2,1.59791e+06
hpd_part,die_area_um2,1.62065e+06
hpd_part,excepted_endpoints,7282
hpd_part,exceptions,14
hpd_part,hold_slack_ns,0.051844
hpd_part,max_delays_ns,27.5
hpd_part,period_ns,7.5
hpd_part,power_mw,16.6512
hpd_part,setup_slack_ns,0.13805
hpd_part,synth_cells,25953
hpd_part,timed_endpoints,22605
hpd_part,wire_length_um,2.12736e+06
hpd_top,bench_cycles,28053
hpd_top,bench_host_wait_max_cycles,254
hpd_top,bench_idle_end_ns,195776
hpd_top,bench_idle_start_ns,150780
hpd_top,bench_loop_latency_cycles,869
hpd_top,bench_mac_lanes,1
hpd_top,bench_receive_end_ns,247556
hpd_top,bench_receive_start_ns,234814
hpd_top,bench_wave_bits_per_cycle,512
hpd_top,bench_workload_end_ns,210405
hpd_top,bench_workload_start_ns,115683
hpd_top,cell_area_um2,167790
hpd_top,core_area_um2,8.02738e+06
hpd_top,die_area_um2,8.06708e+06
hpd_top,excepted_endpoints,3276
hpd_top,exceptions,15
hpd_top,hold_slack_ns,0.101073
hpd_top,loop_latency_margin_cycles,-243
hpd_top,max_delays_ns,48.75
hpd_top,period_ns,7.5
hpd_top,power_mw,84.4096
hpd_top,setup_slack_ns,0.21305
hpd_top,synth_cells,4079
hpd_top,timed_endpoints,12850
hpd_top,wire_length_um,1.28508e+06
hpd_top_eco1,bench_cycles,28053
hpd_top_eco1,bench_host_wait_max_cycles,254
hpd_top_eco1,bench_idle_end_ns,195776
hpd_top_eco1,bench_idle_start_ns,150780
hpd_top_eco1,bench_loop_latency_cycles,869
hpd_top_eco1,bench_mac_lanes,1
hpd_top_eco1,bench_wave_bits_per_cycle,512
hpd_top_eco1,bench_workload_end_ns,210405
hpd_top_eco1,bench_workload_start_ns,115683
hpd_top_eco1,cell_area_um2,170183
hpd_top_eco1,core_area_um2,8.02738e+06
hpd_top_eco1,die_area_um2,8.06708e+06
hpd_top_eco1,excepted_endpoints,3355
hpd_top_eco1,exceptions,15
hpd_top_eco1,hold_slack_ns,0.09944
hpd_top_eco1,loop_latency_margin_cycles,-243
hpd_top_eco1,max_delays_ns,48.75
hpd_top_eco1,period_ns,7.5
hpd_top_eco1,power_mw,83.3264
hpd_top_eco1,setup_slack_ns,0.13283
hpd_top_eco1,synth_cells,4070
hpd_top_eco1,timed_endpoints,12844
hpd_top_eco1,wire_length_um,1.3617e+06
