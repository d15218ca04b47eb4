run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit,notes
synth_r40,ren_slice,synthesis,-17.2,-73.8,,,,3949.5,25768,800c929,REGS_PER_SLICE 40; ideal clocks and fan-out wires; layout estimate +6 ps; see runs/first_synthesis.rst
synth_r44,ren_slice,synthesis,11.9,0.0,,,,4305.7,28837,800c929,REGS_PER_SLICE 44 trial; layout estimate +2 ps; see runs/first_synthesis.rst
synth_r32,ren_slice,synthesis,27.7,0.0,,,,3349.5,21540,800c929,REGS_PER_SLICE 32 trial; layout estimate 0 ps; see runs/first_synthesis.rst
synth_r40,ren_top,synthesis,-18.8,-22.7,,,,3707.0,27263,800c929,top modules from the working tree before their commit; ren_slice as black box; layout estimate 0 ps; same netlist at REGS_PER_SLICE 44
bench_r1,ren_top,bench,,,,,,,,738ae8d,12 of 12 runs pass; rename_rate 6.000; rename_latency 6; recovery_latency 8; see runs/first_bench.rst
