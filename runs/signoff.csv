name,figure,value
edc_channel,bench_alt_code_latency_ns,11.35
edc_channel,bench_crc_words_per_kcycle,1000
edc_channel,bench_hist_updates_per_kcycle,3237
edc_channel,bench_retry_latency_cycles,9.56
edc_channel,bench_storm_requests,37
edc_channel,cell_area_um2,5374.64
edc_channel,core_area_um2,7141.4
edc_channel,die_area_um2,7586.24
edc_channel,excepted_endpoints,3324
edc_channel,exceptions,13
edc_channel,hold_slack_ns,0.015576
edc_channel,max_delays_ns,0.9
edc_channel,period_ns,0.941
edc_channel,power_mw,9.59075
edc_channel,setup_slack_ns,0.030508
edc_channel,synth_cells,22380
edc_channel,timed_endpoints,28820
edc_channel,wire_length_um,131340
edc_channel_l8,bench_alt_code_latency_ns,11.35
edc_channel_l8,bench_crc_words_per_kcycle,1000
edc_channel_l8,bench_hist_updates_per_kcycle,3098
edc_channel_l8,bench_retry_latency_cycles,9.56
edc_channel_l8,bench_storm_requests,37
edc_channel_l8,cell_area_um2,4992.32
edc_channel_l8,core_area_um2,6735.64
edc_channel_l8,die_area_um2,7147.52
edc_channel_l8,excepted_endpoints,3156
edc_channel_l8,exceptions,13
edc_channel_l8,hold_slack_ns,0.016908
edc_channel_l8,max_delays_ns,0.9
edc_channel_l8,period_ns,0.941
edc_channel_l8,power_mw,12.4065
edc_channel_l8,setup_slack_ns,0.045361
edc_channel_l8,synth_cells,22204
edc_channel_l8,timed_endpoints,26192
edc_channel_l8,wire_length_um,128040
edc_monitor,bench_alt_code_latency_ns,11.35
edc_monitor,bench_crc_words_per_kcycle,1000
edc_monitor,bench_hist_updates_per_kcycle,3237
edc_monitor,bench_retry_latency_cycles,9.56
edc_monitor,bench_storm_requests,37
edc_monitor,cell_area_um2,4110.63
edc_monitor,core_area_um2,71180.3
edc_monitor,die_area_um2,72804.3
edc_monitor,excepted_endpoints,28
edc_monitor,exceptions,5
edc_monitor,hold_slack_ns,0.01566
edc_monitor,max_delays_ns,0.9
edc_monitor,period_ns,0.941
edc_monitor,power_mw,46.6496
edc_monitor,setup_slack_ns,0.052528
edc_monitor,synth_cells,11441
edc_monitor,timed_endpoints,27394
edc_monitor,wire_length_um,252262
edc_monitor-eco2,bench_alt_code_latency_ns,11.35
edc_monitor-eco2,bench_crc_words_per_kcycle,1000
edc_monitor-eco2,bench_hist_updates_per_kcycle,3240
edc_monitor-eco2,bench_retry_latency_cycles,9.56
edc_monitor-eco2,bench_storm_requests,37
edc_monitor-eco2,cell_area_um2,3886.59
edc_monitor-eco2,core_area_um2,75154.9
edc_monitor-eco2,die_area_um2,76791
edc_monitor-eco2,excepted_endpoints,28
edc_monitor-eco2,exceptions,5
edc_monitor-eco2,hold_slack_ns,0.015847
edc_monitor-eco2,max_delays_ns,0.9
edc_monitor-eco2,period_ns,0.941
edc_monitor-eco2,power_mw,60.9294
edc_monitor-eco2,setup_slack_ns,0.04336
edc_monitor-eco2,synth_cells,11260
edc_monitor-eco2,timed_endpoints,27366
edc_monitor-eco2,wire_length_um,253709
edc_monitor_l8,bench_alt_code_latency_ns,11.35
edc_monitor_l8,bench_crc_words_per_kcycle,1000
edc_monitor_l8,bench_hist_updates_per_kcycle,3098
edc_monitor_l8,bench_retry_latency_cycles,9.56
edc_monitor_l8,bench_storm_requests,37
edc_monitor_l8,cell_area_um2,3931.74
edc_monitor_l8,core_area_um2,68831.8
edc_monitor_l8,die_area_um2,70448.6
edc_monitor_l8,excepted_endpoints,28
edc_monitor_l8,exceptions,5
edc_monitor_l8,hold_slack_ns,0.018176
edc_monitor_l8,max_delays_ns,0.9
edc_monitor_l8,period_ns,0.941
edc_monitor_l8,power_mw,57.5251
edc_monitor_l8,setup_slack_ns,0.051503
edc_monitor_l8,synth_cells,11284
edc_monitor_l8,timed_endpoints,27366
edc_monitor_l8,wire_length_um,251246
