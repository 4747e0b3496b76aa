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
aisne_dmc,bench_read_latency_cycles,5
aisne_dmc,bench_saf_atoms_per_4096_cycles,46
aisne_dmc,bench_saf_rate_setting,46
aisne_dmc,bench_saf_read_turnaround_idle,35
aisne_dmc,bench_saf_read_turnaround_loaded,78
aisne_dmc,bench_shared_writes_cpu,5
aisne_dmc,bench_shared_writes_saf,31
aisne_dmc,cell_area_um2,771389
aisne_dmc,core_area_um2,4.11886e+06
aisne_dmc,die_area_um2,4.21134e+06
aisne_dmc,excepted_endpoints,9910
aisne_dmc,exceptions,21
aisne_dmc,hold_slack_ns,0.011376
aisne_dmc,max_delays_ns,7
aisne_dmc,period_ns,7.1428
aisne_dmc,power_mw,21.6619
aisne_dmc,setup_slack_ns,0.702185
aisne_dmc,synth_cells,17743
aisne_dmc,timed_endpoints,58638
aisne_dmc,wire_length_um,4.08661e+06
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
aisne_dmc_b,bench_read_latency_cycles,5
aisne_dmc_b,bench_saf_atoms_per_4096_cycles,46
aisne_dmc_b,bench_saf_rate_setting,46
aisne_dmc_b,bench_saf_read_turnaround_idle,35
aisne_dmc_b,bench_saf_read_turnaround_loaded,78
aisne_dmc_b,bench_shared_writes_cpu,5
aisne_dmc_b,bench_shared_writes_saf,31
aisne_dmc_b,cell_area_um2,780506
aisne_dmc_b,core_area_um2,4.03255e+06
aisne_dmc_b,die_area_um2,4.11732e+06
aisne_dmc_b,excepted_endpoints,9914
aisne_dmc_b,exceptions,21
aisne_dmc_b,hold_slack_ns,0.01017
aisne_dmc_b,max_delays_ns,7
aisne_dmc_b,period_ns,7.1428
aisne_dmc_b,power_mw,22.4467
aisne_dmc_b,setup_slack_ns,0.625433
aisne_dmc_b,synth_cells,17743
aisne_dmc_b,timed_endpoints,58650
aisne_dmc_b,wire_length_um,4.07762e+06
aisne_dmc_base,bench_apb_reset_new_sets,44
aisne_dmc_base,bench_apb_reset_old_sets,4
aisne_dmc_base,bench_atoms_adas,164
aisne_dmc_base,bench_atoms_cam,242
aisne_dmc_base,bench_atoms_cpu,103
aisne_dmc_base,bench_atoms_disp,282
aisne_dmc_base,bench_atoms_saf,231
aisne_dmc_base,bench_bist_cycles_seen,2529
aisne_dmc_base,bench_cam_atoms_in_window,364
aisne_dmc_base,bench_cam_credit_chain_atoms,29
aisne_dmc_base,bench_core_reset_read_beats_in_flight,6
aisne_dmc_base,bench_cpu_credit_chain_atoms,29
aisne_dmc_base,bench_cpu_read_chain_atoms,8
aisne_dmc_base,bench_cpu_write_chain_atoms,8
aisne_dmc_base,bench_cycles,23307
aisne_dmc_base,bench_dfi_busy_pct,79.4
aisne_dmc_base,bench_head_wait_max_adas,269
aisne_dmc_base,bench_head_wait_max_cam,94
aisne_dmc_base,bench_head_wait_max_cpu,689
aisne_dmc_base,bench_head_wait_max_disp,59
aisne_dmc_base,bench_head_wait_max_saf,31
aisne_dmc_base,bench_load_cycles,20000
aisne_dmc_base,bench_model_mismatches,0
aisne_dmc_base,bench_model_patterns,48
aisne_dmc_base,bench_read_latency_cycles,5
aisne_dmc_base,bench_saf_atoms_per_4096_cycles,46
aisne_dmc_base,bench_saf_rate_setting,46
aisne_dmc_base,bench_saf_read_turnaround_idle,35
aisne_dmc_base,bench_saf_read_turnaround_loaded,78
aisne_dmc_base,bench_shared_writes_cpu,5
aisne_dmc_base,bench_shared_writes_saf,31
aisne_dmc_base,cell_area_um2,771389
aisne_dmc_base,core_area_um2,4.11886e+06
aisne_dmc_base,die_area_um2,4.21134e+06
aisne_dmc_base,excepted_endpoints,9910
aisne_dmc_base,exceptions,21
aisne_dmc_base,hold_slack_ns,0.00937
aisne_dmc_base,max_delays_ns,7
aisne_dmc_base,period_ns,7.1428
aisne_dmc_base,power_mw,21.6573
aisne_dmc_base,setup_slack_ns,0.70451
aisne_dmc_base,synth_cells,17726
aisne_dmc_base,timed_endpoints,58638
aisne_dmc_base,wire_length_um,4.07917e+06
