name,figure,value
aisne_dmc,bench_apb_reset_new_sets,44
aisne_dmc,bench_apb_reset_old_sets,4
aisne_dmc,bench_atoms_adas,164
aisne_dmc,bench_atoms_cam,242
aisne_dmc,bench_atoms_cpu,103
aisne_dmc,bench_atoms_disp,282
aisne_dmc,bench_atoms_saf,231
aisne_dmc,bench_bist_cycles_seen,2529
aisne_dmc,bench_cam_atoms_in_window,364
aisne_dmc,bench_cam_credit_chain_atoms,29
aisne_dmc,bench_core_reset_read_beats_in_flight,4
aisne_dmc,bench_cpu_credit_chain_atoms,29
aisne_dmc,bench_cpu_read_chain_atoms,8
aisne_dmc,bench_cpu_write_chain_atoms,8
aisne_dmc,bench_cycles,23307
aisne_dmc,bench_dfi_busy_pct,79.4
aisne_dmc,bench_head_wait_max_adas,269
aisne_dmc,bench_head_wait_max_cam,94
aisne_dmc,bench_head_wait_max_cpu,689
aisne_dmc,bench_head_wait_max_disp,56
aisne_dmc,bench_head_wait_max_saf,44
aisne_dmc,bench_load_cycles,20000
aisne_dmc,bench_model_mismatches,0
aisne_dmc,bench_model_patterns,48
aisne_dmc,bench_read_hold_write_start,66
aisne_dmc,bench_read_latency_100_chained,20
aisne_dmc,bench_read_latency_40_fifth_start,64
aisne_dmc,bench_read_latency_43_chained,20
aisne_dmc,bench_read_latency_48_chained,19
aisne_dmc,bench_read_latency_48_fifth_start,72
aisne_dmc,bench_read_latency_64_chained,20
aisne_dmc,bench_read_latency_cycles,5
aisne_dmc,bench_saf_atoms_per_4096_cycles,46
aisne_dmc,bench_saf_rate_setting,46
aisne_dmc,bench_saf_read_turnaround_idle,35
aisne_dmc,bench_saf_read_turnaround_loaded,54
aisne_dmc,bench_shared_writes_cpu,5
aisne_dmc,bench_shared_writes_saf,38
aisne_dmc,cell_area_um2,741837
aisne_dmc,core_area_um2,4.11886e+06
aisne_dmc,die_area_um2,4.21134e+06
aisne_dmc,excepted_endpoints,9090
aisne_dmc,exceptions,21
aisne_dmc,hold_slack_ns,0.015938
aisne_dmc,max_delays_ns,7
aisne_dmc,period_ns,7.1428
aisne_dmc,power_mw,21.6108
aisne_dmc,setup_slack_ns,0.756294
aisne_dmc,synth_cells,16990
aisne_dmc,timed_endpoints,55826
aisne_dmc,wire_length_um,3.92878e+06
aisne_dmc_b,bench_apb_reset_new_sets,44
aisne_dmc_b,bench_apb_reset_old_sets,4
aisne_dmc_b,bench_atoms_adas,164
aisne_dmc_b,bench_atoms_cam,242
aisne_dmc_b,bench_atoms_cpu,103
aisne_dmc_b,bench_atoms_disp,282
aisne_dmc_b,bench_atoms_saf,231
aisne_dmc_b,bench_bist_cycles_seen,2529
aisne_dmc_b,bench_cam_atoms_in_window,364
aisne_dmc_b,bench_cam_credit_chain_atoms,29
aisne_dmc_b,bench_core_reset_read_beats_in_flight,4
aisne_dmc_b,bench_cpu_credit_chain_atoms,29
aisne_dmc_b,bench_cpu_read_chain_atoms,8
aisne_dmc_b,bench_cpu_write_chain_atoms,8
aisne_dmc_b,bench_cycles,23307
aisne_dmc_b,bench_dfi_busy_pct,79.4
aisne_dmc_b,bench_head_wait_max_adas,269
aisne_dmc_b,bench_head_wait_max_cam,94
aisne_dmc_b,bench_head_wait_max_cpu,689
aisne_dmc_b,bench_head_wait_max_disp,56
aisne_dmc_b,bench_head_wait_max_saf,44
aisne_dmc_b,bench_load_cycles,20000
aisne_dmc_b,bench_model_mismatches,0
aisne_dmc_b,bench_model_patterns,48
aisne_dmc_b,bench_read_hold_write_start,66
aisne_dmc_b,bench_read_latency_100_chained,20
aisne_dmc_b,bench_read_latency_40_fifth_start,64
aisne_dmc_b,bench_read_latency_43_chained,20
aisne_dmc_b,bench_read_latency_48_chained,19
aisne_dmc_b,bench_read_latency_48_fifth_start,72
aisne_dmc_b,bench_read_latency_64_chained,20
aisne_dmc_b,bench_read_latency_cycles,5
aisne_dmc_b,bench_saf_atoms_per_4096_cycles,46
aisne_dmc_b,bench_saf_rate_setting,46
aisne_dmc_b,bench_saf_read_turnaround_idle,35
aisne_dmc_b,bench_saf_read_turnaround_loaded,54
aisne_dmc_b,bench_shared_writes_cpu,5
aisne_dmc_b,bench_shared_writes_saf,38
aisne_dmc_b,cell_area_um2,741162
aisne_dmc_b,core_area_um2,4.03255e+06
aisne_dmc_b,die_area_um2,4.11732e+06
aisne_dmc_b,excepted_endpoints,9094
aisne_dmc_b,exceptions,21
aisne_dmc_b,hold_slack_ns,0.015549
aisne_dmc_b,max_delays_ns,7
aisne_dmc_b,period_ns,7.1428
aisne_dmc_b,power_mw,22.1524
aisne_dmc_b,setup_slack_ns,0.705822
aisne_dmc_b,synth_cells,16990
aisne_dmc_b,timed_endpoints,55853
aisne_dmc_b,wire_length_um,3.98683e+06
