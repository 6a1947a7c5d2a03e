name,figure,value
fretwork,bench_cycles,19017
fretwork,bench_idle_from_ns,1311
fretwork,bench_idle_to_ns,175231
fretwork,bench_power_from_ns,875
fretwork,bench_power_to_ns,165370
fretwork,bench_quarter_from_ns,875
fretwork,bench_quarter_to_ns,297010
fretwork,bench_samples_per_kcycle,3000
fretwork,bench_solver_latency_cycles,621
fretwork,cell_area_um2,938181
fretwork,core_area_um2,3.14559e+06
fretwork,die_area_um2,3.36792e+06
fretwork,excepted_endpoints,15428
fretwork,exceptions,18
fretwork,hold_slack_ns,0.087561
fretwork,max_delays_ns,8.695
fretwork,period_ns,8.695
fretwork,power_mw,29.4997
fretwork,setup_slack_ns,1.04793
fretwork,synth_cells,46785
fretwork,timed_endpoints,46899
fretwork,wire_length_um,3.11772e+06
