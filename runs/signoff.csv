name,figure,value
agnomen_acu-base,bench_check_latency_max,6
agnomen_acu-base,bench_checks_per_kcycle,1000
agnomen_acu-base,bench_cycles,5654
agnomen_acu-base,bench_r_beats_per_kcycle,1000
agnomen_acu-base,bench_w_beats_per_kcycle,1000
agnomen_acu-base,cell_area_um2,840559
agnomen_acu-base,core_area_um2,2.2521e+06
agnomen_acu-base,die_area_um2,2.30518e+06
agnomen_acu-base,excepted_endpoints,3300
agnomen_acu-base,exceptions,22
agnomen_acu-base,hold_slack_ns,0.069293
agnomen_acu-base,max_delays_ns,67.3
agnomen_acu-base,period_ns,7.3
agnomen_acu-base,power_mw,50.5157
agnomen_acu-base,setup_slack_ns,0.529717
agnomen_acu-base,synth_cells,32305
agnomen_acu-base,timed_endpoints,37163
agnomen_acu-base,wire_length_um,2.62528e+06
agnomen_acu-eco1,bench_check_latency_max,6
agnomen_acu-eco1,bench_checks_per_kcycle,1000
agnomen_acu-eco1,bench_cycles,5654
agnomen_acu-eco1,bench_r_beats_per_kcycle,1000
agnomen_acu-eco1,bench_w_beats_per_kcycle,1000
agnomen_acu-eco1,cell_area_um2,906142
agnomen_acu-eco1,core_area_um2,2.2521e+06
agnomen_acu-eco1,die_area_um2,2.30518e+06
agnomen_acu-eco1,excepted_endpoints,4328
agnomen_acu-eco1,exceptions,22
agnomen_acu-eco1,hold_slack_ns,0.049452
agnomen_acu-eco1,max_delays_ns,67.3
agnomen_acu-eco1,period_ns,7.3
agnomen_acu-eco1,power_mw,51.1621
agnomen_acu-eco1,setup_slack_ns,0.603805
agnomen_acu-eco1,synth_cells,36873
agnomen_acu-eco1,timed_endpoints,40409
agnomen_acu-eco1,wire_length_um,2.81935e+06
agnomen_acu-eco2,bench_check_latency_max,6
agnomen_acu-eco2,bench_checks_per_kcycle,1000
agnomen_acu-eco2,bench_cycles,5654
agnomen_acu-eco2,bench_r_beats_per_kcycle,1000
agnomen_acu-eco2,bench_w_beats_per_kcycle,1000
agnomen_acu-eco2,cell_area_um2,906142
agnomen_acu-eco2,core_area_um2,2.2521e+06
agnomen_acu-eco2,die_area_um2,2.30518e+06
agnomen_acu-eco2,excepted_endpoints,4328
agnomen_acu-eco2,exceptions,22
agnomen_acu-eco2,hold_slack_ns,0.049445
agnomen_acu-eco2,max_delays_ns,67.3
agnomen_acu-eco2,period_ns,7.3
agnomen_acu-eco2,power_mw,51.1622
agnomen_acu-eco2,setup_slack_ns,0.603805
agnomen_acu-eco2,synth_cells,36910
agnomen_acu-eco2,timed_endpoints,40409
agnomen_acu-eco2,wire_length_um,2.81968e+06
agnomen_acu-final,bench_check_latency_max,6
agnomen_acu-final,bench_checks_per_kcycle,1000
agnomen_acu-final,bench_cycles,5654
agnomen_acu-final,bench_r_beats_per_kcycle,1000
agnomen_acu-final,bench_w_beats_per_kcycle,1000
agnomen_acu-final,cell_area_um2,905983
agnomen_acu-final,core_area_um2,2.2521e+06
agnomen_acu-final,die_area_um2,2.30518e+06
agnomen_acu-final,excepted_endpoints,4328
agnomen_acu-final,exceptions,22
agnomen_acu-final,hold_slack_ns,0.049395
agnomen_acu-final,max_delays_ns,67.3
agnomen_acu-final,period_ns,7.3
agnomen_acu-final,power_mw,50.6276
agnomen_acu-final,setup_slack_ns,0.603557
agnomen_acu-final,synth_cells,36884
agnomen_acu-final,timed_endpoints,40409
agnomen_acu-final,wire_length_um,2.81711e+06
agnomen_acu_160,bench_check_latency_max,6
agnomen_acu_160,bench_checks_per_kcycle,1000
agnomen_acu_160,bench_cycles,5721
agnomen_acu_160,bench_r_beats_per_kcycle,1000
agnomen_acu_160,bench_w_beats_per_kcycle,1000
agnomen_acu_160,cell_area_um2,920423
agnomen_acu_160,core_area_um2,2.2521e+06
agnomen_acu_160,die_area_um2,2.30518e+06
agnomen_acu_160,excepted_endpoints,4340
agnomen_acu_160,exceptions,22
agnomen_acu_160,hold_slack_ns,0.070424
agnomen_acu_160,max_delays_ns,66.25
agnomen_acu_160,period_ns,6.25
agnomen_acu_160,power_mw,58.6706
agnomen_acu_160,setup_slack_ns,0.151034
agnomen_acu_160,synth_cells,36910
agnomen_acu_160,timed_endpoints,40413
agnomen_acu_160,wire_length_um,2.85552e+06
