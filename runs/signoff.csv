name,figure,value
wpe,bench_coded_samples_per_cycle,4
wpe,bench_cycles,6463
wpe,bench_late_cycles,75
wpe,bench_raw_samples_per_cycle,4
wpe,bench_trigger_latency_phase0,4
wpe,bench_trigger_latency_phase1,4
wpe,bench_trigger_latency_phase2,4
wpe,bench_trigger_latency_phase3,4
wpe,cell_area_um2,671530
wpe,core_area_um2,7.2055e+06
wpe,die_area_um2,7.32183e+06
wpe,excepted_endpoints,4
wpe,exceptions,8
wpe,hold_slack_ns,0.082778
wpe,max_delays_ns,5
wpe,period_ns,11.1
wpe,power_mw,92.3191
wpe,setup_slack_ns,0.432071
wpe,synth_cells,36983
wpe,timed_endpoints,79764
wpe,wire_length_um,4.31154e+06
wpe_compact,bench_coded_samples_per_cycle,4
wpe_compact,bench_cycles,6463
wpe_compact,bench_late_cycles,75
wpe_compact,bench_raw_samples_per_cycle,4
wpe_compact,bench_trigger_latency_phase0,4
wpe_compact,bench_trigger_latency_phase1,4
wpe_compact,bench_trigger_latency_phase2,4
wpe_compact,bench_trigger_latency_phase3,4
wpe_compact,cell_area_um2,698924
wpe_compact,core_area_um2,5.89162e+06
wpe_compact,die_area_um2,6e+06
wpe_compact,excepted_endpoints,4
wpe_compact,exceptions,8
wpe_compact,hold_slack_ns,0.096223
wpe_compact,max_delays_ns,5
wpe_compact,period_ns,11.1
wpe_compact,power_mw,96.7991
wpe_compact,setup_slack_ns,0.743889
wpe_compact,synth_cells,36664
wpe_compact,timed_endpoints,80103
wpe_compact,wire_length_um,4.80568e+06
wpe_eco,bench_coded_samples_per_cycle,4
wpe_eco,bench_cycles,6463
wpe_eco,bench_late_cycles,75
wpe_eco,bench_raw_samples_per_cycle,4
wpe_eco,bench_trigger_latency_phase0,4
wpe_eco,bench_trigger_latency_phase1,4
wpe_eco,bench_trigger_latency_phase2,4
wpe_eco,bench_trigger_latency_phase3,4
wpe_eco,cell_area_um2,671705
wpe_eco,core_area_um2,7.2055e+06
wpe_eco,die_area_um2,7.32183e+06
wpe_eco,excepted_endpoints,4
wpe_eco,exceptions,8
wpe_eco,hold_slack_ns,0.093921
wpe_eco,max_delays_ns,5
wpe_eco,period_ns,11.1
wpe_eco,power_mw,92.3463
wpe_eco,setup_slack_ns,0.589661
wpe_eco,synth_cells,36884
wpe_eco,timed_endpoints,79774
wpe_eco,wire_length_um,4.32065e+06
wpe_metal,bench_coded_samples_per_cycle,4
wpe_metal,bench_cycles,6463
wpe_metal,bench_late_cycles,75
wpe_metal,bench_raw_samples_per_cycle,4
wpe_metal,bench_trigger_latency_phase0,4
wpe_metal,bench_trigger_latency_phase1,4
wpe_metal,bench_trigger_latency_phase2,4
wpe_metal,bench_trigger_latency_phase3,4
wpe_metal,cell_area_um2,677700
wpe_metal,core_area_um2,7.2055e+06
wpe_metal,die_area_um2,7.32183e+06
wpe_metal,excepted_endpoints,4
wpe_metal,exceptions,8
wpe_metal,hold_slack_ns,0.093386
wpe_metal,max_delays_ns,5
wpe_metal,period_ns,11.1
wpe_metal,power_mw,92.3777
wpe_metal,setup_slack_ns,0.57755
wpe_metal,synth_cells,36866
wpe_metal,timed_endpoints,79784
wpe_metal,wire_length_um,4.33182e+06
wpe_spare,bench_coded_samples_per_cycle,4
wpe_spare,bench_cycles,6463
wpe_spare,bench_late_cycles,75
wpe_spare,bench_raw_samples_per_cycle,4
wpe_spare,bench_trigger_latency_phase0,4
wpe_spare,bench_trigger_latency_phase1,4
wpe_spare,bench_trigger_latency_phase2,4
wpe_spare,bench_trigger_latency_phase3,4
wpe_spare,cell_area_um2,677517
wpe_spare,core_area_um2,7.2055e+06
wpe_spare,die_area_um2,7.32183e+06
wpe_spare,excepted_endpoints,4
wpe_spare,exceptions,8
wpe_spare,hold_slack_ns,0.093345
wpe_spare,max_delays_ns,5
wpe_spare,period_ns,11.1
wpe_spare,power_mw,92.3537
wpe_spare,setup_slack_ns,0.587644
wpe_spare,synth_cells,36884
wpe_spare,timed_endpoints,79774
wpe_spare,wire_length_um,4.32552e+06
