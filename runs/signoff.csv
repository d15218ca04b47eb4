name,figure,value
ren_slice,bench_recovery_latency,8
ren_slice,bench_rename_latency,6
ren_slice,bench_rename_rate,6
ren_slice,bench_rename_rate_mix,3.873
ren_slice,cell_area_um2,4657.19
ren_slice,core_area_um2,7337.71
ren_slice,die_area_um2,7742.33
ren_slice,excepted_endpoints,0
ren_slice,exceptions,4
ren_slice,hold_slack_ns,0.011224
ren_slice,period_ns,0.937
ren_slice,power_mw,24.6811
ren_slice,setup_slack_ns,0.05175
ren_slice,synth_cells,27830
ren_slice,timed_endpoints,15518
ren_slice,wire_length_um,271056
ren_top,bench_recovery_latency,8
ren_top,bench_rename_latency,6
ren_top,bench_rename_rate,6
ren_top,bench_rename_rate_mix,3.873
ren_top,cell_area_um2,6376.01
ren_top,core_area_um2,93212.3
ren_top,die_area_um2,96488.7
ren_top,excepted_endpoints,308
ren_top,exceptions,20
ren_top,hold_slack_ns,0.011946
ren_top,max_delays_ns,14.937
ren_top,period_ns,0.937
ren_top,power_mw,231.227
ren_top,setup_slack_ns,0.014695
ren_top,synth_cells,27153
ren_top,timed_endpoints,28506
ren_top,wire_length_um,1.6489e+06
