name,figure,value
harq_part,bench_cycles,10521
harq_part,bench_grant_to_job_cycles,11
harq_part,bench_jobs_per_cycle,1
harq_part,bench_llr_latency_cycles,3
harq_part,bench_results_per_cycle,1
harq_part,bench_single_carrier_jobs_per_cycle,0.5
harq_part,bench_skid_wait_late_cycles,805
harq_part,bench_window_end_ns,7696
harq_part,bench_window_start_ns,3946
harq_part,cell_area_um2,7315.11
harq_part,core_area_um2,11219.8
harq_part,die_area_um2,11354.2
harq_part,excepted_endpoints,0
harq_part,exceptions,7
harq_part,hold_slack_ns,0.01651
harq_part,period_ns,1.25
harq_part,power_mw,25.1428
harq_part,setup_slack_ns,0.039904
harq_part,synth_cells,44063
harq_part,timed_endpoints,45416
harq_part,wire_length_um,341479
harq_part_late_grant,bench_cycles,9422
harq_part_late_grant,bench_grant_to_job_cycles,11
harq_part_late_grant,bench_jobs_per_cycle,1
harq_part_late_grant,bench_llr_latency_cycles,3
harq_part_late_grant,bench_results_per_cycle,1
harq_part_late_grant,bench_single_carrier_jobs_per_cycle,0.5
harq_part_late_grant,bench_window_end_ns,7616
harq_part_late_grant,bench_window_start_ns,3866
harq_part_late_grant,cell_area_um2,5847.16
harq_part_late_grant,core_area_um2,11219.8
harq_part_late_grant,die_area_um2,11354.2
harq_part_late_grant,excepted_endpoints,0
harq_part_late_grant,exceptions,7
harq_part_late_grant,hold_slack_ns,0.015835
harq_part_late_grant,period_ns,1.25
harq_part_late_grant,power_mw,24.7145
harq_part_late_grant,setup_slack_ns,0.053088
harq_part_late_grant,synth_cells,39687
harq_part_late_grant,timed_endpoints,41079
harq_part_late_grant,wire_length_um,268044
harq_part_new_data,bench_cycles,9422
harq_part_new_data,bench_grant_to_job_cycles,11
harq_part_new_data,bench_jobs_per_cycle,1
harq_part_new_data,bench_llr_latency_cycles,3
harq_part_new_data,bench_results_per_cycle,1
harq_part_new_data,bench_single_carrier_jobs_per_cycle,0.5
harq_part_new_data,bench_window_end_ns,7616
harq_part_new_data,bench_window_start_ns,3866
harq_part_new_data,cell_area_um2,5782.88
harq_part_new_data,core_area_um2,11219.8
harq_part_new_data,die_area_um2,11354.2
harq_part_new_data,excepted_endpoints,0
harq_part_new_data,exceptions,7
harq_part_new_data,hold_slack_ns,0.015832
harq_part_new_data,period_ns,1.25
harq_part_new_data,power_mw,24.7035
harq_part_new_data,setup_slack_ns,0.06487
harq_part_new_data,synth_cells,33118
harq_part_new_data,timed_endpoints,41074
harq_part_new_data,wire_length_um,262821
harq_top,bench_cycles,10521
harq_top,bench_grant_to_job_cycles,11
harq_top,bench_jobs_per_cycle,1
harq_top,bench_llr_latency_cycles,3
harq_top,bench_results_per_cycle,1
harq_top,bench_single_carrier_jobs_per_cycle,0.5
harq_top,bench_skid_wait_late_cycles,805
harq_top,bench_window_end_ns,7696
harq_top,bench_window_start_ns,3946
harq_top,cell_area_um2,6168.9
harq_top,core_area_um2,153463
harq_top,die_area_um2,155336
harq_top,die_aspect,2.46366
harq_top,excepted_endpoints,424
harq_top,exceptions,10
harq_top,hold_slack_ns,0.014247
harq_top,max_delays_ns,1.25
harq_top,period_ns,1.25
harq_top,power_mw,216.642
harq_top,setup_slack_ns,0.054385
harq_top,synth_cells,29437
harq_top,timed_endpoints,55813
harq_top,wire_length_um,953177
harq_top_new_data,bench_cycles,9422
harq_top_new_data,bench_grant_to_job_cycles,11
harq_top_new_data,bench_jobs_per_cycle,1
harq_top_new_data,bench_llr_latency_cycles,3
harq_top_new_data,bench_results_per_cycle,1
harq_top_new_data,bench_single_carrier_jobs_per_cycle,0.5
harq_top_new_data,bench_window_end_ns,7616
harq_top_new_data,bench_window_start_ns,3866
harq_top_new_data,cell_area_um2,5926.97
harq_top_new_data,core_area_um2,153463
harq_top_new_data,die_area_um2,155336
harq_top_new_data,die_aspect,2.46366
harq_top_new_data,excepted_endpoints,416
harq_top_new_data,exceptions,10
harq_top_new_data,hold_slack_ns,0.014261
harq_top_new_data,max_delays_ns,1.25
harq_top_new_data,period_ns,1.25
harq_top_new_data,power_mw,212.911
harq_top_new_data,setup_slack_ns,0.033521
harq_top_new_data,synth_cells,27943
harq_top_new_data,timed_endpoints,55651
harq_top_new_data,wire_length_um,897397
