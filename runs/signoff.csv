name,figure,value
skien_srr,bench_bist_cycles,5451
skien_srr,bench_command_rate,1
skien_srr,bench_first_subread_cycles,7
skien_srr,bench_split_subread_rate,1
skien_srr,bench_subread_rate,1
skien_srr,bench_workload_from_ns,1408.2
skien_srr,bench_workload_to_ns,4936.2
skien_srr,cell_area_um2,7744.58
skien_srr,core_area_um2,37123.6
skien_srr,die_area_um2,38842.9
skien_srr,excepted_endpoints,6792
skien_srr,exceptions,24
skien_srr,hold_slack_ns,0.006419
skien_srr,max_delays_ns,51.176
skien_srr,period_ns,1.176
skien_srr,power_mw,45.5713
skien_srr,setup_slack_ns,0.010229
skien_srr,synth_cells,50191
skien_srr,timed_endpoints,73160
skien_srr,wire_length_um,502348
skien_srr_950,bench_bist_cycles,5451
skien_srr_950,bench_command_rate,1
skien_srr_950,bench_first_subread_cycles,7
skien_srr_950,bench_split_subread_rate,1
skien_srr_950,bench_subread_rate,1
skien_srr_950,bench_workload_from_ns,1408.2
skien_srr_950,bench_workload_to_ns,4936.2
skien_srr_950,cell_area_um2,7981.35
skien_srr_950,core_area_um2,37123.6
skien_srr_950,die_area_um2,38842.9
skien_srr_950,excepted_endpoints,6822
skien_srr_950,exceptions,24
skien_srr_950,hold_slack_ns,0.012456
skien_srr_950,max_delays_ns,51.052
skien_srr_950,period_ns,1.052
skien_srr_950,power_mw,50.7545
skien_srr_950,setup_slack_ns,0.012059
skien_srr_950,synth_cells,51618
skien_srr_950,timed_endpoints,74344
skien_srr_950,wire_length_um,578008
skien_srr_r11,bench_bist_cycles,5451
skien_srr_r11,bench_command_rate,1
skien_srr_r11,bench_first_subread_cycles,7
skien_srr_r11,bench_split_subread_rate,1
skien_srr_r11,bench_subread_rate,1
skien_srr_r11,bench_workload_from_ns,1408.2
skien_srr_r11,bench_workload_to_ns,4936.2
skien_srr_r11,cell_area_um2,7755.52
skien_srr_r11,core_area_um2,37123.6
skien_srr_r11,die_area_um2,38842.9
skien_srr_r11,excepted_endpoints,6834
skien_srr_r11,exceptions,24
skien_srr_r11,hold_slack_ns,0.006385
skien_srr_r11,max_delays_ns,51.176
skien_srr_r11,period_ns,1.176
skien_srr_r11,power_mw,45.5803
skien_srr_r11,setup_slack_ns,0.010173
skien_srr_r11,synth_cells,50052
skien_srr_r11,timed_endpoints,73238
skien_srr_r11,wire_length_um,504135
skien_srr_r12,bench_bist_cycles,5451
skien_srr_r12,bench_command_rate,1
skien_srr_r12,bench_first_subread_cycles,7
skien_srr_r12,bench_split_subread_rate,1
skien_srr_r12,bench_subread_rate,1
skien_srr_r12,bench_workload_from_ns,1408.2
skien_srr_r12,bench_workload_to_ns,4936.2
skien_srr_r12,cell_area_um2,7595.23
skien_srr_r12,core_area_um2,37123.6
skien_srr_r12,die_area_um2,38842.9
skien_srr_r12,excepted_endpoints,6822
skien_srr_r12,exceptions,24
skien_srr_r12,hold_slack_ns,0.013602
skien_srr_r12,max_delays_ns,51.176
skien_srr_r12,period_ns,1.176
skien_srr_r12,power_mw,44.5431
skien_srr_r12,setup_slack_ns,0.012077
skien_srr_r12,synth_cells,50052
skien_srr_r12,timed_endpoints,73264
skien_srr_r12,wire_length_um,508705
skien_srr_r15,bench_bist_cycles,5451
skien_srr_r15,bench_command_rate,1
skien_srr_r15,bench_first_subread_cycles,7
skien_srr_r15,bench_split_subread_rate,1
skien_srr_r15,bench_subread_rate,1
skien_srr_r15,bench_workload_from_ns,1406.8
skien_srr_r15,bench_workload_to_ns,4934.8
skien_srr_r15,cell_area_um2,7973.86
skien_srr_r15,core_area_um2,37123.6
skien_srr_r15,die_area_um2,38842.9
skien_srr_r15,excepted_endpoints,6822
skien_srr_r15,exceptions,24
skien_srr_r15,hold_slack_ns,0.013179
skien_srr_r15,max_delays_ns,51.052
skien_srr_r15,period_ns,1.052
skien_srr_r15,power_mw,50.8219
skien_srr_r15,setup_slack_ns,0.013071
skien_srr_r15,synth_cells,51371
skien_srr_r15,timed_endpoints,74360
skien_srr_r15,wire_length_um,575898
