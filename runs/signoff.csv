name,figure,value
banff_rtr,bench_head_latency_cycles,6
banff_rtr,bench_peak_throughput_pct,100
banff_rtr,bench_uniform_throughput_pct,64
banff_rtr,bench_virus_window_end_ns,1846
banff_rtr,bench_virus_window_start_ns,246
banff_rtr,cell_area_um2,7990.58
banff_rtr,core_area_um2,75479.2
banff_rtr,die_area_um2,75821.5
banff_rtr,hold_slack_ns,0.002982
banff_rtr,period_ns,0.8
banff_rtr,power_mw,203.634
banff_rtr,setup_slack_ns,-0.006298
banff_rtr,synth_cells,34971
banff_rtr,wire_length_um,593861
banff_rtr_eco,bench_head_latency_cycles,6
banff_rtr_eco,bench_peak_throughput_pct,100
banff_rtr_eco,bench_uniform_throughput_pct,64
banff_rtr_eco,bench_virus_window_end_ns,1846
banff_rtr_eco,bench_virus_window_start_ns,246
banff_rtr_eco,cell_area_um2,7402.92
banff_rtr_eco,core_area_um2,75479.2
banff_rtr_eco,die_area_um2,75821.5
banff_rtr_eco,hold_slack_ns,0.000296
banff_rtr_eco,period_ns,0.8
banff_rtr_eco,power_mw,186.849
banff_rtr_eco,setup_slack_ns,0.01379
banff_rtr_eco,synth_cells,35430
banff_rtr_eco,wire_length_um,454156
banff_tile,cell_area_um2,5087.03
banff_tile,core_area_um2,6661.66
banff_tile,die_area_um2,6845.83
banff_tile,excepted_endpoints,8
banff_tile,exceptions,4
banff_tile,hold_slack_ns,0.002111
banff_tile,period_ns,0.8
banff_tile,power_mw,20.989
banff_tile,setup_slack_ns,0.016783
banff_tile,synth_cells,18228
banff_tile,timed_endpoints,40720
banff_tile,wire_length_um,173803
