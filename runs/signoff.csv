name,figure,value
fretwork,bench_cycles,19277
fretwork,bench_idle_from_ns,1311
fretwork,bench_idle_to_ns,175231
fretwork,bench_power_from_ns,875
fretwork,bench_power_to_ns,167631
fretwork,bench_quarter_from_ns,875
fretwork,bench_quarter_to_ns,298140
fretwork,bench_samples_per_kcycle,3000
fretwork,bench_solver_latency_cycles,686
fretwork,cell_area_um2,769810
fretwork,core_area_um2,2.85335e+06
fretwork,die_area_um2,3.06602e+06
fretwork,excepted_endpoints,12604
fretwork,exceptions,17
fretwork,hold_slack_ns,0.073237
fretwork,max_delays_ns,8.695
fretwork,period_ns,8.695
fretwork,power_mw,27.1062
fretwork,setup_slack_ns,0.984492
fretwork,synth_cells,37479
fretwork,timed_endpoints,44602
fretwork,wire_length_um,2.80368e+06
fretwork-135,bench_cycles,19295
fretwork-135,bench_idle_from_ns,1243
fretwork-135,bench_idle_to_ns,149403
fretwork-135,bench_power_from_ns,875
fretwork-135,bench_power_to_ns,142936
fretwork-135,bench_quarter_from_ns,875
fretwork-135,bench_quarter_to_ns,254115
fretwork-135,bench_samples_per_kcycle,3000
fretwork-135,bench_solver_latency_cycles,686
fretwork-135,cell_area_um2,794255
fretwork-135,core_area_um2,2.85335e+06
fretwork-135,die_area_um2,3.06602e+06
fretwork-135,excepted_endpoints,12610
fretwork-135,exceptions,17
fretwork-135,hold_slack_ns,0.093718
fretwork-135,max_delays_ns,7.407
fretwork-135,period_ns,7.407
fretwork-135,power_mw,31.5463
fretwork-135,setup_slack_ns,0.094056
fretwork-135,synth_cells,38931
fretwork-135,timed_endpoints,44614
fretwork-135,wire_length_um,2.84408e+06
fretwork-15,bench_cycles,19277
fretwork-15,bench_idle_from_ns,1311
fretwork-15,bench_idle_to_ns,175231
fretwork-15,bench_power_from_ns,875
fretwork-15,bench_power_to_ns,167631
fretwork-15,bench_quarter_from_ns,875
fretwork-15,bench_quarter_to_ns,298140
fretwork-15,bench_samples_per_kcycle,3000
fretwork-15,bench_solver_latency_cycles,686
fretwork-15,cell_area_um2,807268
fretwork-15,core_area_um2,2.85335e+06
fretwork-15,die_area_um2,3.06602e+06
fretwork-15,excepted_endpoints,346
fretwork-15,exceptions,18
fretwork-15,hold_slack_ns,0.065614
fretwork-15,max_delays_ns,8.695
fretwork-15,period_ns,8.695
fretwork-15,power_mw,27.2088
fretwork-15,setup_slack_ns,1.64655
fretwork-15,synth_cells,39052
fretwork-15,timed_endpoints,38548
fretwork-15,wire_length_um,2.87007e+06
fretwork-16,bench_cycles,19277
fretwork-16,bench_idle_from_ns,1311
fretwork-16,bench_idle_to_ns,175231
fretwork-16,bench_power_from_ns,875
fretwork-16,bench_power_to_ns,167631
fretwork-16,bench_quarter_from_ns,875
fretwork-16,bench_quarter_to_ns,298140
fretwork-16,bench_samples_per_kcycle,3000
fretwork-16,bench_solver_latency_cycles,686
fretwork-16,cell_area_um2,807999
fretwork-16,core_area_um2,2.85335e+06
fretwork-16,die_area_um2,3.06602e+06
fretwork-16,excepted_endpoints,346
fretwork-16,exceptions,18
fretwork-16,hold_slack_ns,0.064176
fretwork-16,max_delays_ns,8.695
fretwork-16,period_ns,8.695
fretwork-16,power_mw,27.1429
fretwork-16,setup_slack_ns,1.53657
fretwork-16,synth_cells,39070
fretwork-16,timed_endpoints,38548
fretwork-16,wire_length_um,2.87643e+06
fretwork-21,bench_cycles,19295
fretwork-21,bench_idle_from_ns,1243
fretwork-21,bench_idle_to_ns,149403
fretwork-21,bench_power_from_ns,875
fretwork-21,bench_power_to_ns,142936
fretwork-21,bench_quarter_from_ns,875
fretwork-21,bench_quarter_to_ns,254115
fretwork-21,bench_samples_per_kcycle,3000
fretwork-21,bench_solver_latency_cycles,686
fretwork-21,cell_area_um2,803770
fretwork-21,core_area_um2,2.85335e+06
fretwork-21,die_area_um2,3.06602e+06
fretwork-21,excepted_endpoints,12610
fretwork-21,exceptions,17
fretwork-21,hold_slack_ns,0.075162
fretwork-21,max_delays_ns,7.407
fretwork-21,period_ns,7.407
fretwork-21,power_mw,31.814
fretwork-21,setup_slack_ns,0.370157
fretwork-21,synth_cells,38931
fretwork-21,timed_endpoints,44614
fretwork-21,wire_length_um,2.86542e+06
fretwork-22,bench_cycles,19295
fretwork-22,bench_idle_from_ns,1243
fretwork-22,bench_idle_to_ns,149403
fretwork-22,bench_power_from_ns,875
fretwork-22,bench_power_to_ns,142936
fretwork-22,bench_quarter_from_ns,875
fretwork-22,bench_quarter_to_ns,254115
fretwork-22,bench_samples_per_kcycle,3000
fretwork-22,bench_solver_latency_cycles,686
fretwork-22,cell_area_um2,807268
fretwork-22,core_area_um2,2.85335e+06
fretwork-22,die_area_um2,3.06602e+06
fretwork-22,excepted_endpoints,346
fretwork-22,exceptions,18
fretwork-22,hold_slack_ns,0.065614
fretwork-22,max_delays_ns,7.407
fretwork-22,period_ns,7.407
fretwork-22,power_mw,31.9188
fretwork-22,setup_slack_ns,0.358552
fretwork-22,synth_cells,39052
fretwork-22,timed_endpoints,38548
fretwork-22,wire_length_um,2.87007e+06
fretwork-23,bench_cycles,19295
fretwork-23,bench_idle_from_ns,1243
fretwork-23,bench_idle_to_ns,149403
fretwork-23,bench_power_from_ns,875
fretwork-23,bench_power_to_ns,142936
fretwork-23,bench_quarter_from_ns,875
fretwork-23,bench_quarter_to_ns,254115
fretwork-23,bench_samples_per_kcycle,3000
fretwork-23,bench_solver_latency_cycles,686
fretwork-23,cell_area_um2,807999
fretwork-23,core_area_um2,2.85335e+06
fretwork-23,die_area_um2,3.06602e+06
fretwork-23,excepted_endpoints,346
fretwork-23,exceptions,18
fretwork-23,hold_slack_ns,0.064176
fretwork-23,max_delays_ns,7.407
fretwork-23,period_ns,7.407
fretwork-23,power_mw,31.8407
fretwork-23,setup_slack_ns,0.248574
fretwork-23,synth_cells,39070
fretwork-23,timed_endpoints,38548
fretwork-23,wire_length_um,2.87643e+06
fretwork-eco,bench_cycles,19277
fretwork-eco,bench_idle_from_ns,1311
fretwork-eco,bench_idle_to_ns,175231
fretwork-eco,bench_power_from_ns,875
fretwork-eco,bench_power_to_ns,167631
fretwork-eco,bench_quarter_from_ns,875
fretwork-eco,bench_quarter_to_ns,298140
fretwork-eco,bench_samples_per_kcycle,3000
fretwork-eco,bench_solver_latency_cycles,686
fretwork-eco,cell_area_um2,769805
fretwork-eco,core_area_um2,2.85335e+06
fretwork-eco,die_area_um2,3.06602e+06
fretwork-eco,excepted_endpoints,12604
fretwork-eco,exceptions,17
fretwork-eco,hold_slack_ns,0.073237
fretwork-eco,max_delays_ns,8.695
fretwork-eco,period_ns,8.695
fretwork-eco,power_mw,27.1092
fretwork-eco,setup_slack_ns,0.984492
fretwork-eco,synth_cells,37681
fretwork-eco,timed_endpoints,44602
fretwork-eco,wire_length_um,2.80432e+06
fretwork-metal,bench_cycles,19277
fretwork-metal,bench_idle_from_ns,1311
fretwork-metal,bench_idle_to_ns,175231
fretwork-metal,bench_power_from_ns,875
fretwork-metal,bench_power_to_ns,167631
fretwork-metal,bench_quarter_from_ns,875
fretwork-metal,bench_quarter_to_ns,298140
fretwork-metal,bench_samples_per_kcycle,3000
fretwork-metal,bench_solver_latency_cycles,686
fretwork-metal,cell_area_um2,784000
fretwork-metal,core_area_um2,2.85335e+06
fretwork-metal,die_area_um2,3.06602e+06
fretwork-metal,excepted_endpoints,12610
fretwork-metal,exceptions,17
fretwork-metal,hold_slack_ns,0.073246
fretwork-metal,max_delays_ns,8.695
fretwork-metal,period_ns,8.695
fretwork-metal,power_mw,27.1137
fretwork-metal,setup_slack_ns,0.982736
fretwork-metal,synth_cells,37416
fretwork-metal,timed_endpoints,44608
fretwork-metal,wire_length_um,2.81629e+06
fretwork-spares,bench_cycles,19277
fretwork-spares,bench_idle_from_ns,1311
fretwork-spares,bench_idle_to_ns,175231
fretwork-spares,bench_power_from_ns,875
fretwork-spares,bench_power_to_ns,167631
fretwork-spares,bench_quarter_from_ns,875
fretwork-spares,bench_quarter_to_ns,298140
fretwork-spares,bench_samples_per_kcycle,3000
fretwork-spares,bench_solver_latency_cycles,686
fretwork-spares,cell_area_um2,784000
fretwork-spares,core_area_um2,2.85335e+06
fretwork-spares,die_area_um2,3.06602e+06
fretwork-spares,excepted_endpoints,12604
fretwork-spares,exceptions,17
fretwork-spares,hold_slack_ns,0.07324
fretwork-spares,max_delays_ns,8.695
fretwork-spares,period_ns,8.695
fretwork-spares,power_mw,27.1129
fretwork-spares,setup_slack_ns,0.984411
fretwork-spares,synth_cells,37681
fretwork-spares,timed_endpoints,44602
fretwork-spares,wire_length_um,2.81349e+06
