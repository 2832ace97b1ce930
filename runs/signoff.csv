name,figure,value
agnomen_acu-base,bench_check_latency_max,6
agnomen_acu-base,bench_checks_per_kcycle,1000
agnomen_acu-base,bench_cycles,5654
agnomen_acu-base,bench_r_beats_per_kcycle,1000
agnomen_acu-base,bench_w_beats_per_kcycle,1000
agnomen_acu-base,cell_area_um2,842308
agnomen_acu-base,core_area_um2,2.2521e+06
agnomen_acu-base,die_area_um2,2.30518e+06
agnomen_acu-base,excepted_endpoints,3316
agnomen_acu-base,exceptions,22
agnomen_acu-base,hold_slack_ns,0.061015
agnomen_acu-base,max_delays_ns,67.3
agnomen_acu-base,period_ns,7.3
agnomen_acu-base,power_mw,49.8953
agnomen_acu-base,setup_slack_ns,0.491147
agnomen_acu-base,synth_cells,32570
agnomen_acu-base,timed_endpoints,37307
agnomen_acu-base,wire_length_um,2.5755e+06
agnomen_acu-eco1,bench_check_latency_max,6
agnomen_acu-eco1,bench_checks_per_kcycle,1000
agnomen_acu-eco1,bench_cycles,5654
agnomen_acu-eco1,bench_r_beats_per_kcycle,1000
agnomen_acu-eco1,bench_w_beats_per_kcycle,1000
agnomen_acu-eco1,cell_area_um2,912986
agnomen_acu-eco1,core_area_um2,2.2521e+06
agnomen_acu-eco1,die_area_um2,2.30518e+06
agnomen_acu-eco1,excepted_endpoints,4344
agnomen_acu-eco1,exceptions,22
agnomen_acu-eco1,hold_slack_ns,0.062392
agnomen_acu-eco1,max_delays_ns,67.3
agnomen_acu-eco1,period_ns,7.3
agnomen_acu-eco1,power_mw,51.2446
agnomen_acu-eco1,setup_slack_ns,0.632332
agnomen_acu-eco1,synth_cells,37238
agnomen_acu-eco1,timed_endpoints,40553
agnomen_acu-eco1,wire_length_um,2.80294e+06
agnomen_acu-eco2,bench_check_latency_max,6
agnomen_acu-eco2,bench_checks_per_kcycle,1000
agnomen_acu-eco2,bench_cycles,5654
agnomen_acu-eco2,bench_r_beats_per_kcycle,1000
agnomen_acu-eco2,bench_w_beats_per_kcycle,1000
agnomen_acu-eco2,cell_area_um2,912986
agnomen_acu-eco2,core_area_um2,2.2521e+06
agnomen_acu-eco2,die_area_um2,2.30518e+06
agnomen_acu-eco2,excepted_endpoints,4344
agnomen_acu-eco2,exceptions,22
agnomen_acu-eco2,hold_slack_ns,0.062392
agnomen_acu-eco2,max_delays_ns,67.3
agnomen_acu-eco2,period_ns,7.3
agnomen_acu-eco2,power_mw,51.2451
agnomen_acu-eco2,setup_slack_ns,0.632091
agnomen_acu-eco2,synth_cells,37275
agnomen_acu-eco2,timed_endpoints,40553
agnomen_acu-eco2,wire_length_um,2.80336e+06
agnomen_acu-final,bench_check_latency_max,6
agnomen_acu-final,bench_checks_per_kcycle,1000
agnomen_acu-final,bench_cycles,5654
agnomen_acu-final,bench_r_beats_per_kcycle,1000
agnomen_acu-final,bench_w_beats_per_kcycle,1000
agnomen_acu-final,cell_area_um2,912826
agnomen_acu-final,core_area_um2,2.2521e+06
agnomen_acu-final,die_area_um2,2.30518e+06
agnomen_acu-final,excepted_endpoints,4344
agnomen_acu-final,exceptions,22
agnomen_acu-final,hold_slack_ns,0.062194
agnomen_acu-final,max_delays_ns,67.3
agnomen_acu-final,period_ns,7.3
agnomen_acu-final,power_mw,50.736
agnomen_acu-final,setup_slack_ns,0.632041
agnomen_acu-final,synth_cells,37249
agnomen_acu-final,timed_endpoints,40553
agnomen_acu-final,wire_length_um,2.80005e+06
agnomen_acu_160,bench_check_latency_max,6
agnomen_acu_160,bench_checks_per_kcycle,1000
agnomen_acu_160,bench_cycles,5721
agnomen_acu_160,bench_r_beats_per_kcycle,1000
agnomen_acu_160,bench_w_beats_per_kcycle,1000
agnomen_acu_160,cell_area_um2,925542
agnomen_acu_160,core_area_um2,2.2521e+06
agnomen_acu_160,die_area_um2,2.30518e+06
agnomen_acu_160,excepted_endpoints,4348
agnomen_acu_160,exceptions,22
agnomen_acu_160,hold_slack_ns,0.057813
agnomen_acu_160,max_delays_ns,66.25
agnomen_acu_160,period_ns,6.25
agnomen_acu_160,power_mw,58.8779
agnomen_acu_160,setup_slack_ns,0.054194
agnomen_acu_160,synth_cells,37275
agnomen_acu_160,timed_endpoints,40553
agnomen_acu_160,wire_length_um,2.84365e+06
