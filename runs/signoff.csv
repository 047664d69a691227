name,figure,value
bagan_jc,bench_ck_latency_cycles,25
bagan_jc,bench_jitter_removed_db,9.15
bagan_jc,bench_samples_per_cycle,16
bagan_jc,cell_area_um2,6911.07
bagan_jc,core_area_um2,14637.4
bagan_jc,die_area_um2,15764.6
bagan_jc,excepted_endpoints,298
bagan_jc,exceptions,11
bagan_jc,hold_slack_ns,0.007623
bagan_jc,max_delays_ns,0.5
bagan_jc,period_ns,0.8889
bagan_jc,power_mw,60.1302
bagan_jc,setup_slack_ns,0.011564
bagan_jc,synth_cells,41084
bagan_jc,timed_endpoints,36023
bagan_jc,wire_length_um,233560
bagan_jc-align,bench_ck_latency_cycles,25
bagan_jc-align,bench_control_align_bypass_latency_cycles,0
bagan_jc-align,bench_control_align_enable_latency_cycles,0
bagan_jc-align,bench_control_align_freeze_latency_cycles,0
bagan_jc-align,bench_control_align_invert_latency_cycles,0
bagan_jc-align,bench_jitter_removed_db,9.15
bagan_jc-align,bench_polarity_jitter_removed_db,9.68
bagan_jc-align,bench_samples_per_cycle,16
bagan_jc-align,bench_terr_invert_freeze_latency_cycles,0
bagan_jc-align,bench_terr_invert_latency_cycles,0
bagan_jc-align,cell_area_um2,6933.05
bagan_jc-align,core_area_um2,14637.4
bagan_jc-align,die_area_um2,15764.6
bagan_jc-align,excepted_endpoints,298
bagan_jc-align,exceptions,11
bagan_jc-align,hold_slack_ns,0.011028
bagan_jc-align,max_delays_ns,0.5
bagan_jc-align,period_ns,0.83333
bagan_jc-align,power_mw,59.5965
bagan_jc-align,setup_slack_ns,0.009876
bagan_jc-align,synth_cells,40757
bagan_jc-align,timed_endpoints,36153
bagan_jc-align,wire_length_um,239567
bagan_jc-crossing,bench_ck_latency_cycles,25
bagan_jc-crossing,bench_control_align_bypass_latency_cycles,1
bagan_jc-crossing,bench_control_align_enable_latency_cycles,1
bagan_jc-crossing,bench_control_align_freeze_latency_cycles,1
bagan_jc-crossing,bench_control_align_invert_latency_cycles,1
bagan_jc-crossing,bench_crossing_align_read_cycles,4
bagan_jc-crossing,bench_crossing_status_clear_read_cycles,4
bagan_jc-crossing,bench_crossing_tap_write_read_cycles,4
bagan_jc-crossing,bench_jitter_removed_db,9.15
bagan_jc-crossing,bench_samples_per_cycle,16
bagan_jc-crossing,cell_area_um2,7129.26
bagan_jc-crossing,core_area_um2,14637.4
bagan_jc-crossing,die_area_um2,15764.6
bagan_jc-crossing,excepted_endpoints,298
bagan_jc-crossing,exceptions,11
bagan_jc-crossing,hold_slack_ns,0.00778
bagan_jc-crossing,max_delays_ns,0.5
bagan_jc-crossing,period_ns,0.83333
bagan_jc-crossing,power_mw,60.8693
bagan_jc-crossing,setup_slack_ns,0.013373
bagan_jc-crossing,synth_cells,41593
bagan_jc-crossing,timed_endpoints,37247
bagan_jc-crossing,wire_length_um,237231
bagan_jc-fast,bench_ck_latency_cycles,25
bagan_jc-fast,bench_jitter_removed_db,9.15
bagan_jc-fast,bench_polarity_jitter_removed_db,9.68
bagan_jc-fast,bench_samples_per_cycle,16
bagan_jc-fast,bench_terr_invert_freeze_latency_cycles,-1
bagan_jc-fast,bench_terr_invert_latency_cycles,0
bagan_jc-fast,cell_area_um2,6862.72
bagan_jc-fast,core_area_um2,14637.4
bagan_jc-fast,die_area_um2,15764.6
bagan_jc-fast,excepted_endpoints,298
bagan_jc-fast,exceptions,11
bagan_jc-fast,hold_slack_ns,0.010435
bagan_jc-fast,max_delays_ns,0.5
bagan_jc-fast,period_ns,0.83333
bagan_jc-fast,power_mw,59.5474
bagan_jc-fast,setup_slack_ns,0.00293
bagan_jc-fast,synth_cells,40754
bagan_jc-fast,timed_endpoints,36147
bagan_jc-fast,wire_length_um,239565
bagan_jc-power,bench_ck_latency_cycles,25
bagan_jc-power,bench_jitter_removed_db,9.15
bagan_jc-power,bench_polarity_jitter_removed_db,9.68
bagan_jc-power,bench_samples_per_cycle,16
bagan_jc-power,bench_terr_invert_freeze_latency_cycles,-1
bagan_jc-power,bench_terr_invert_latency_cycles,0
bagan_jc-power,cell_area_um2,6748.83
bagan_jc-power,core_area_um2,14637.4
bagan_jc-power,die_area_um2,15764.6
bagan_jc-power,excepted_endpoints,298
bagan_jc-power,exceptions,11
bagan_jc-power,hold_slack_ns,0.007942
bagan_jc-power,max_delays_ns,0.5
bagan_jc-power,period_ns,0.8889
bagan_jc-power,power_mw,57.268
bagan_jc-power,setup_slack_ns,0.014277
bagan_jc-power,synth_cells,39915
bagan_jc-power,timed_endpoints,36147
bagan_jc-power,wire_length_um,230839
bagan_jc-reset_hold,bench_ck_latency_cycles,25
bagan_jc-reset_hold,bench_control_align_bypass_latency_cycles,1
bagan_jc-reset_hold,bench_control_align_enable_latency_cycles,1
bagan_jc-reset_hold,bench_control_align_freeze_latency_cycles,1
bagan_jc-reset_hold,bench_control_align_invert_latency_cycles,1
bagan_jc-reset_hold,bench_crossing_align_read_cycles,4
bagan_jc-reset_hold,bench_crossing_status_clear_read_cycles,4
bagan_jc-reset_hold,bench_crossing_tap_write_read_cycles,4
bagan_jc-reset_hold,bench_delay_step_lane_changes,44
bagan_jc-reset_hold,bench_jitter_removed_db,9.15
bagan_jc-reset_hold,bench_reset_cfg_hold_take_edges,6
bagan_jc-reset_hold,bench_samples_per_cycle,16
bagan_jc-reset_hold,cell_area_um2,7090.3
bagan_jc-reset_hold,core_area_um2,14637.4
bagan_jc-reset_hold,die_area_um2,15764.6
bagan_jc-reset_hold,excepted_endpoints,298
bagan_jc-reset_hold,exceptions,11
bagan_jc-reset_hold,hold_slack_ns,0.01002
bagan_jc-reset_hold,max_delays_ns,0.5
bagan_jc-reset_hold,period_ns,0.83333
bagan_jc-reset_hold,power_mw,60.2196
bagan_jc-reset_hold,setup_slack_ns,0.011839
bagan_jc-reset_hold,synth_cells,40943
bagan_jc-reset_hold,timed_endpoints,37407
bagan_jc-reset_hold,wire_length_um,237463
bagan_jc-spare,bench_ck_latency_cycles,25
bagan_jc-spare,bench_jitter_removed_db,9.15
bagan_jc-spare,bench_polarity_jitter_removed_db,9.68
bagan_jc-spare,bench_samples_per_cycle,16
bagan_jc-spare,bench_terr_invert_freeze_latency_cycles,-1
bagan_jc-spare,bench_terr_invert_latency_cycles,0
bagan_jc-spare,cell_area_um2,6933.05
bagan_jc-spare,core_area_um2,14637.4
bagan_jc-spare,die_area_um2,15764.6
bagan_jc-spare,excepted_endpoints,298
bagan_jc-spare,exceptions,11
bagan_jc-spare,hold_slack_ns,0.011028
bagan_jc-spare,max_delays_ns,0.5
bagan_jc-spare,period_ns,0.83333
bagan_jc-spare,power_mw,59.5965
bagan_jc-spare,setup_slack_ns,0.009876
bagan_jc-spare,synth_cells,40754
bagan_jc-spare,timed_endpoints,36147
bagan_jc-spare,wire_length_um,239502
bagan_jc-terr_invert,bench_ck_latency_cycles,25
bagan_jc-terr_invert,bench_jitter_removed_db,9.15
bagan_jc-terr_invert,bench_polarity_jitter_removed_db,9.68
bagan_jc-terr_invert,bench_samples_per_cycle,16
bagan_jc-terr_invert,bench_terr_invert_freeze_latency_cycles,-1
bagan_jc-terr_invert,bench_terr_invert_latency_cycles,0
bagan_jc-terr_invert,cell_area_um2,6923.94
bagan_jc-terr_invert,core_area_um2,14637.4
bagan_jc-terr_invert,die_area_um2,15764.6
bagan_jc-terr_invert,excepted_endpoints,300
bagan_jc-terr_invert,exceptions,11
bagan_jc-terr_invert,hold_slack_ns,0.007781
bagan_jc-terr_invert,max_delays_ns,0.5
bagan_jc-terr_invert,period_ns,0.8889
bagan_jc-terr_invert,power_mw,60.1594
bagan_jc-terr_invert,setup_slack_ns,0.011326
bagan_jc-terr_invert,synth_cells,41210
bagan_jc-terr_invert,timed_endpoints,36064
bagan_jc-terr_invert,wire_length_um,236795
bagan_jc_lr,bench_ck_latency_cycles,25
bagan_jc_lr,bench_control_align_bypass_latency_cycles,0
bagan_jc_lr,bench_control_align_enable_latency_cycles,0
bagan_jc_lr,bench_control_align_freeze_latency_cycles,0
bagan_jc_lr,bench_control_align_invert_latency_cycles,0
bagan_jc_lr,bench_jitter_removed_db,9.15
bagan_jc_lr,bench_lag160_jitter_removed_db,8.87
bagan_jc_lr,bench_lag160_nominal_jitter_removed_db,8.87
bagan_jc_lr,bench_polarity_jitter_removed_db,9.68
bagan_jc_lr,bench_samples_per_cycle,16
bagan_jc_lr,bench_terr_invert_freeze_latency_cycles,0
bagan_jc_lr,bench_terr_invert_latency_cycles,0
bagan_jc_lr,cell_area_um2,7359.9
bagan_jc_lr,core_area_um2,15419
bagan_jc_lr,die_area_um2,16574.7
bagan_jc_lr,excepted_endpoints,298
bagan_jc_lr,exceptions,11
bagan_jc_lr,hold_slack_ns,0.009854
bagan_jc_lr,max_delays_ns,0.5
bagan_jc_lr,period_ns,0.83333
bagan_jc_lr,power_mw,71.3487
bagan_jc_lr,setup_slack_ns,0.003382
bagan_jc_lr,synth_cells,41618
bagan_jc_lr,timed_endpoints,39006
bagan_jc_lr,wire_length_um,239216
bagan_jc_lr-crossing,bench_ck_latency_cycles,25
bagan_jc_lr-crossing,bench_control_align_bypass_latency_cycles,1
bagan_jc_lr-crossing,bench_control_align_enable_latency_cycles,1
bagan_jc_lr-crossing,bench_control_align_freeze_latency_cycles,1
bagan_jc_lr-crossing,bench_control_align_invert_latency_cycles,1
bagan_jc_lr-crossing,bench_crossing_align_read_cycles,4
bagan_jc_lr-crossing,bench_crossing_status_clear_read_cycles,4
bagan_jc_lr-crossing,bench_crossing_tap_write_read_cycles,4
bagan_jc_lr-crossing,bench_lag160_jitter_removed_db,8.87
bagan_jc_lr-crossing,bench_lag160_nominal_jitter_removed_db,8.87
bagan_jc_lr-crossing,bench_samples_per_cycle,16
bagan_jc_lr-crossing,cell_area_um2,7511.27
bagan_jc_lr-crossing,core_area_um2,15419
bagan_jc_lr-crossing,die_area_um2,16574.7
bagan_jc_lr-crossing,excepted_endpoints,298
bagan_jc_lr-crossing,exceptions,11
bagan_jc_lr-crossing,hold_slack_ns,0.011855
bagan_jc_lr-crossing,max_delays_ns,0.5
bagan_jc_lr-crossing,period_ns,0.83333
bagan_jc_lr-crossing,power_mw,72.2748
bagan_jc_lr-crossing,setup_slack_ns,0.01321
bagan_jc_lr-crossing,synth_cells,42185
bagan_jc_lr-crossing,timed_endpoints,40111
bagan_jc_lr-crossing,wire_length_um,231077
bagan_jc_lr-reset_hold,bench_ck_latency_cycles,25
bagan_jc_lr-reset_hold,bench_control_align_bypass_latency_cycles,1
bagan_jc_lr-reset_hold,bench_control_align_enable_latency_cycles,1
bagan_jc_lr-reset_hold,bench_control_align_freeze_latency_cycles,1
bagan_jc_lr-reset_hold,bench_control_align_invert_latency_cycles,1
bagan_jc_lr-reset_hold,bench_crossing_align_read_cycles,4
bagan_jc_lr-reset_hold,bench_crossing_status_clear_read_cycles,4
bagan_jc_lr-reset_hold,bench_crossing_tap_write_read_cycles,4
bagan_jc_lr-reset_hold,bench_delay_step_lane_changes,44
bagan_jc_lr-reset_hold,bench_lag160_jitter_removed_db,8.87
bagan_jc_lr-reset_hold,bench_lag160_nominal_jitter_removed_db,8.87
bagan_jc_lr-reset_hold,bench_reset_cfg_hold_take_edges,6
bagan_jc_lr-reset_hold,bench_samples_per_cycle,16
bagan_jc_lr-reset_hold,cell_area_um2,7601.04
bagan_jc_lr-reset_hold,core_area_um2,15419
bagan_jc_lr-reset_hold,die_area_um2,16574.7
bagan_jc_lr-reset_hold,excepted_endpoints,298
bagan_jc_lr-reset_hold,exceptions,11
bagan_jc_lr-reset_hold,hold_slack_ns,0.010315
bagan_jc_lr-reset_hold,max_delays_ns,0.5
bagan_jc_lr-reset_hold,period_ns,0.83333
bagan_jc_lr-reset_hold,power_mw,72.7972
bagan_jc_lr-reset_hold,setup_slack_ns,0.012085
bagan_jc_lr-reset_hold,synth_cells,42814
bagan_jc_lr-reset_hold,timed_endpoints,40111
bagan_jc_lr-reset_hold,wire_length_um,235237
