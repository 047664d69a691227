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
