name,figure,value
ren_slice,bench_recovery_latency,8
ren_slice,bench_rename_latency,6
ren_slice,bench_rename_rate,6
ren_slice,bench_rename_rate_mix,3.873
ren_slice,cell_area_um2,4769.98
ren_slice,core_area_um2,7337.71
ren_slice,die_area_um2,7742.33
ren_slice,excepted_endpoints,0
ren_slice,exceptions,4
ren_slice,hold_slack_ns,0.013682
ren_slice,period_ns,0.937
ren_slice,power_mw,24.7713
ren_slice,setup_slack_ns,0.041777
ren_slice,synth_cells,28144
ren_slice,timed_endpoints,15518
ren_slice,wire_length_um,291628
