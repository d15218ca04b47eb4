run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit,notes
synth_r40,ren_slice,synthesis,-17.2,-73.8,,,,3949.5,25768,800c929,REGS_PER_SLICE 40; ideal clocks and fan-out wires; layout estimate +6 ps; see runs/first_synthesis.rst
synth_r44,ren_slice,synthesis,11.9,0.0,,,,4305.7,28837,800c929,REGS_PER_SLICE 44 trial; layout estimate +2 ps; see runs/first_synthesis.rst
synth_r32,ren_slice,synthesis,27.7,0.0,,,,3349.5,21540,800c929,REGS_PER_SLICE 32 trial; layout estimate 0 ps; see runs/first_synthesis.rst
synth_r40,ren_top,synthesis,-18.8,-22.7,,,,3707.0,27263,800c929,top modules from the working tree before their commit; ren_slice as black box; layout estimate 0 ps; same netlist at REGS_PER_SLICE 44
bench_r1,ren_top,bench,,,,,,,,738ae8d,12 of 12 runs pass; rename_rate 6.000; rename_latency 6; recovery_latency 8; see runs/first_bench.rst
route1,ren_slice,final,10.4,0.0,13.9,3061,0,5247,35472,5d8d116,SS setup and FF hold from the final report; overflow in tracks over the derated capacity; sign-off clock slew 124.03 ps at TT failed on the macros' leaves; see runs/slice_route.rst
route2,ren_slice,final,31.7,0.0,5.2,2925,0,5244,35283,738ae8d,macros on buffers of their own; sign-off slack electrical and clocks passed (setup +38.1 hold +6.2 ps); see runs/slice_route.rst
top_route1,ren_top,cts,-112.3,,2.8,396543,,,,5d8d116,band 8.64 um; global route stopped after 12 rounds; scan_in[6] to u_slice7; see runs/top_route.rst
top_route2,ren_top,grt,11.2,,8.0,115479,,,,5d8d116,band 17.28 um; slack after the tree; global route failed (GRT-0116); see runs/top_route.rst
top_route4,ren_top,grt,5.7,,8.0,19599,,,,5d8d116,band 25.92 um; slack after the tree; global route failed (GRT-0116); see runs/top_route.rst
top_route6,ren_top,grt,2.2,,8.1,15852,,,,738ae8d,band 25.92 um with soft blockages under the slices; slack after the tree; global route failed (GRT-0116); see runs/top_route.rst
top_route7,ren_top,route,-397.2,-260993.2,,15170,239785,,,738ae8d,band 34.56 um; congestion allowed; slack after repair on global-route wires; router gave up after 3 rounds; no extraction or GDS; see runs/top_route.rst
signoff1,ren_slice,signoff,38.1,,6.2,,0,,,738ae8d,whole sign-off of route2: 25 passed; failed mutants (56.7%) structure (scan_mode unread) record (no runs/signoff.csv); see runs/slice_route.rst
signoff2,ren_slice,signoff,38.1,,6.2,,0,,,921c656,whole sign-off of route2 with --record while the bench was being edited: 23 passed; failed bench and coverage (parity test) mutants (80%) structure; see runs/slice_route.rst
route3,ren_slice,final,33.2,0.0,13.9,194,0,5278,35516,909ceae,area pins on M5 and BUFx12f output drivers; SS setup and FF hold from the final report (SS hold 30.5); see runs/top_route2.rst
top_route8,ren_top,grt,,,,130568,,,,909ceae,area pins; band 25.92 um with cells under the slices; global route failed (GRT-0116) with 7844 edges short of real tracks; see runs/top_route2.rst
top_route9,ren_top,grt,-94.1,-1316.0,1.1,59,,,,909ceae,band rows cut above 16 rows under the slices; slack after the tree; design repair after global route added 32284 buffers and the reroute overflowed by 1324380; see runs/top_route2.rst
top_route10,ren_top,final,-126.5,-7281.1,-2.7,36,0,67721,44234,909ceae,strong slice outputs and no repair after global route; SS setup and FF hold from the final report; sign-off setup -102.0 and hold -4.6 ps; see runs/top_route2.rst
top_route11,ren_top,route,-124.4,,4.0,36,581,,,909ceae,setup and hold repair on the global route (slack on its estimates); router stopped after 9 rounds; see runs/top_route2.rst
top_route12,ren_top,final,-153.9,-9411.6,0.0,83,0,68022,47532,909ceae,run 10 with test nets repaired at the tree and a hold margin of 20 ps; SS setup and FF hold from the final report; sign-off setup -143.9 and hold -0.3 ps; see runs/top_route2.rst
signoff3,ren_slice,signoff,48.1,,13.7,,0,,,909ceae,whole sign-off of route3: 24 passed; failed bench and coverage (stale pending rows) record (wire length); mutants open (80%); see runs/top_route2.rst
top_route13,ren_top,grt,-66.5,,,12155,,,,0cc0535,allocation loop in an inclusive region at the column's foot; slack after the tree; global route failed (GRT-0116); region taken out; see runs/top_route3.rst
top_route14,ren_top,final,-110.6,,14.1,1198,0,,,0843e6d,release counts registered on arrival and pops selected by the room; SS setup and FF hold from the final report; see runs/top_route3.rst
top_eco14,ren_top,final,-6.9,,14.0,,0,,48012,0843e6d,timing ECO on run 14; final report; sign-off setup -7.8 ps (5 endpoints) and 11 slew pins over; see runs/top_route3.rst
route4,ren_slice,final,31.5,0.0,14.2,248,0,5278,35251,145a8f4,output port buffers moved onto their pins; SS setup and FF hold from the final report (SS hold 33.9); see runs/top_route3.rst
top_route15,ren_top,final,-103.3,-7433.0,8.1,1508,0,68068,,145a8f4,run 14 on the slice of route4; SS setup and FF hold from the final report; see runs/top_route3.rst
top_eco15,ren_top,final,13.8,0.0,8.6,,0,,49060,145a8f4,timing ECO on run 15 with port buffers kept and six rounds; final report (SS hold 15.1); see runs/top_route3.rst
route16a,ren_slice,final,18.1,,13.6,2617,18,5204,34704,734b410,fitted RC and stage margins; 0.408 um straps with full-width via arrays; pin keep-out taken from the strap edge; see runs/top_ir.rst
route16b,ren_slice,final,35.6,,9.7,744,18,5227,34764,60ca946,via arrays two cuts wide; synthesized again with the fitted RC; see runs/top_ir.rst
route16c,ren_slice,final,26.0,,13.9,725,0,5198,34244,25b7108,pin keep-out centred on each strap; whole sign-off failed IR drop (1.25% VDD) and record; see runs/route16.rst
top_route16,ren_top,final,-2.3,-2.3,6.9,0,0,67948,,25b7108,column at 44%; setup repair on global routes (-124.5 to +22.3 ps estimate); 110 slew pins over 320 ps; see runs/route16.rst
top_eco16,ren_top,final,0.7,0.0,6.9,,0,,45012,25b7108,ECO on run 16; 111 slew pins over 320 ps left; see runs/route16.rst
top_route17,ren_top,final,-42.9,,6.2,0,0,68308,,565e80b,design repair on global routes as well (4400 buffers); see runs/route16.rst
top_eco17,ren_top,final,1.3,0.0,8.0,,0,,51863,565e80b,ECO on run 17; no slew violation; see runs/route16.rst
route18,ren_slice,final,15.1,,14.0,1124,0,5210,34648,3a9aad9,straps moved 0.5 um east out of the macro halos; see runs/route16.rst
top_route18,ren_top,final,-5.3,,10.9,3,0,68066,,3a9aad9,run 17 on the slice of route18; global route repair to -28.3 ps estimate; see runs/route16.rst
top_eco18,ren_top,final,11.8,0.0,10.9,,0,,49819,3a9aad9,ECO on run 18; no slew violation; see runs/route16.rst
top_route19,ren_top,final,-13.9,,4.5,171,0,68298,,f490158,synchronizer stages kept together in their chains; test nets repaired on global routes; see runs/route16.rst
top_eco19,ren_top,final,2.1,0.0,8.5,,0,,51819,f490158,ECO on run 19; no slew violation; flat timing passes; see runs/route16.rst
route20,ren_slice,final,27.0,,14.2,142,0,5245,34886,dfef744,fit of routes 18 and 19 over both levels and margins 44/21/10 in the set-up; checkpoint rails joined by two-cut vias; whole sign-off SIGNOFF PASS (--record); see runs/route20.rst
top_route20,ren_top,final,12.2,,2.2,4,0,68192,,dfef744,run 19's flow on the slice of route20; global route repair to -0.56 ps estimate; see runs/route20.rst
top_eco20,ren_top,final,10.9,0.0,2.2,,0,,49752,dfef744,"ECO on run 20 (4 rounds, limit pins 471 to 15); whole sign-off stopped by a machine shutdown; see runs/route20.rst"
route21,ren_slice,final,27.0,,14.2,142,0,5245,34886,f38928a,"route20 made again on a new machine, the same figures; its RC fit went into the set-up; see runs/route20.rst"
top_eco21,ren_top,final,10.9,0.0,2.2,,0,,49752,f38928a,"top_eco20 made again, the same figures; see runs/route20.rst"
route22,ren_slice,final,36.4,,12.9,624,0,5277,35469,b41407a,each level's own RC fit of route 21; C fit with via terms; sign-off stopped to fit again; see runs/route20.rst
top_route22,ren_top,final,-8.8,,1.2,94,0,68276,,b41407a,each level's own RC fit of route 21; global route repair to +4.5 ps estimate; see runs/route20.rst
top_eco22,ren_top,final,10.7,0.0,10.5,,0,,49182,b41407a,ECO on run 22; no slew violation; see runs/route20.rst
route23,ren_slice,final,54.0,,12.6,187,0,5237,34705,3213776,each level's own layers-only C fit of route 22; whole sign-off SIGNOFF PASS (--record); see runs/route20.rst
top_route23,ren_top,final,32.3,,5.7,2,0,68316,,3213776,each level's own layers-only C fit of route 22; global route repair -262.5 to -41.0 ps estimate; see runs/route20.rst
top_eco23,ren_top,final,11.3,0.0,9.4,,0,,48608,3213776,"ECO on run 23 (4 rounds kept, 20 slew pins to 0); whole sign-off FAIL on the stale DRC pending row alone, IR open; see runs/route20.rst"
release10_slice,ren_slice,final,54.0,,12.6,187,0,5237,34705,1c6161d,release run from a clean clone; route23 rebuilt with every recorded figure reproduced; --release SIGNOFF PASS; see runs/release.rst
release10_top,ren_top,final,11.3,0.0,9.4,,0,,48608,1c6161d,release run from a clean clone; top_eco23 rebuilt; --release SIGNOFF FAIL on ir alone; see runs/release.rst
ci_9801cb5,both,ci,,,,,,,,9801cb5,.ci/run on a clean clone with no HOME: passed in 2219 s; see runs/ci_time.rst
rc_check23,both,check,,,,,,,,d796fc1,check-layer-rc with C measured by layer on route 23's layouts: FAIL (slice M2 +24.8% M4 -7.3%; top M3 -12.1% M4 +11.3% M6 -11.6% M7 -11.1%); see runs/route24.rst
route24_slice,ren_slice,global route,,,,9147,,,27832,65c3568,measured C in the set-up; new slice netlist placed at HPWL 262677 um (route 23 227021); stopped during global route; table reverted in bfe4fc9; see runs/route24.rst
grt24_b,ren_slice,placement,,,,,,,27832,65c3568,-routability_use_grt: placement as route24_slice; stopped after placement; see runs/route24.rst
grt24_c,ren_slice,global route,2.3,,,7935,,,27832,65c3568,-routability_max_density 0.75: HPWL 256153 um; see runs/route24.rst
grt24_d,ren_slice,placement,,,,,,,27832,65c3568,b and c together: placement as grt24_c; stopped after placement; see runs/route24.rst
grt24_e,ren_slice,global route,13.1,,,135,,,27981,65c3568,route 23's slice netlist with the measured C: HPWL 228311 um; see runs/route24.rst
grt24_f,ren_slice,global route,10.5,,,11351,,,27832,65c3568,GPL_TIMING_DRIVEN=0: HPWL 241841 um; see runs/route24.rst
grt24_g,ren_slice,global route,1.3,,,5727,,,27832,65c3568,scan stitching's first placement without -skip_io: HPWL 254475 um; see runs/route24.rst
grt24_h,ren_slice,global route,23.0,,,149,,,27981,65c3568,g on route 23's slice netlist: HPWL 227081 um; see runs/route24.rst
ir24_retry,ren_top,signoff ir,,,,,,,,3213776,signoff 1.6d --only ir on route 23's top: 2.065% VSS at u_slice0 (31.796 93.008); row stays tool:; see runs/route24.rst
route25,ren_slice,final,54.0,,12.6,187,0,5237,34705,bde4bb3,"slice keeps route 22's fit: netlist, floorplan and DEF byte for byte route 23's; --record SIGNOFF PASS; see runs/route25.rst"
top_route25,ren_top,final,28.8,,5.5,50,0,68309,,bde4bb3,top on its measured C of route 23; global route repair -253.7 to -48.1 ps estimate; see runs/route25.rst
top_eco25,ren_top,final,29.2,0.0,11.5,,0,,49396,bde4bb3,"ECO on run 25 (+0.4 ps setup, 12 slew pins to 0); --record SIGNOFF OPEN on ir alone; own checks fail on check-layer-rc alone; see runs/route25.rst"
rc_check25,both,check,,,,,,,,bde4bb3,"check-layer-rc on route 25: FAIL (slice M2 +24.8% M4 -7.3% as route 23; top M2 -9.0% M6 +6.2% M7 +5.4%, M3 M4 M5 within 3.5%); see runs/route25.rst"
ci_21a51c3,both,ci,,,,,,,,21a51c3,.ci/run on a clean clone with no HOME: passed in 1628 s; see runs/ci_time.rst
route26,ren_slice,final,54.0,,12.6,187,0,5237,34705,092640e,slice as route 23 byte for byte; --record SIGNOFF PASS; see runs/route26.rst
top_eco26,ren_top,final,27.9,0.0,10.1,9,0,,48706,092640e,top on its measured C of route 25; --record SIGNOFF OPEN on ir alone; flat-timing FAIL hold -9.25 ps SS -3.72 ps FF; check-layer-rc top M2 +5.5%; table reverted in 38f66c8; see runs/route26.rst
top_route27_exp,ren_top,final,15.9,0.0,8.5,30,0,,52329,092640e,"experiment on 4 threads with route 26's measured C, not committed or signed off: top C within 1.9% on every layer; routed -4.8 ps before the ECO; see runs/route26.rst"
ir_retry25b,ren_top,signoff,,,,,,,,bde4bb3,"signoff run --only ir on route 25's top again on 2026-12-22 (signoff 1.6d): 2.065% VSS at u_slice0; row stays 'tool:'; see runs/route28.rst"
gp_scratch28,ren_slice,placement,,,,,,,,65c3568,"scratch wirelength-only placements of route 23's slice netlist (bde4bb3's build) and route 24's (65c3568's) from their floorplans: 209182 against 230097 um from the middle; 220265 against 225049 um started in the old arrangement; see runs/route28.rst"
guide_exp28,ren_slice,final,52.5,,13.9,57,0,5286,34752,91440b9,"experiment on 4 threads: route 24's netlist with the register-array guide and route 23's measured C; layer C within 0.6% of the values used; see runs/route28.rst"
eco_port_exp28,ren_top,eco,17.8,0.0,8.2,,,,,412decb,"experiment: routed repair with the input ports' second hold reference on the top of route 26's values (4 threads): reference within 5.4 ps of the unit's mean; +10.3 ps and 8.5 ps without; see runs/route28.rst"
route28,ren_slice,final,52.5,,13.9,57,0,5286,34752,66819a3,"route 24's netlist placed with the register-array guide on route 23's measured C; --record SIGNOFF PASS (setup +55.5 ps, hold +12.8 ps); see runs/route28.rst"
top_route28,ren_top,final,8.0,,7.7,6,0,68324,,66819a3,top on its measured C of route 26 with route 28's slice; global route -31.0 ps estimate; see runs/route28.rst
top_eco28,ren_top,final,5.2,0.0,8.3,,0,,48415,66819a3,"ECO with the input ports' hold from the unit's mean (reference within 0.4 ps at SS and FF); --record SIGNOFF OPEN on ir alone (setup +21.7 ps, hold +7.4 ps); every own check passes; see runs/route28.rst"
rc_check28,both,check,,,,,,,,66819a3,"check-layer-rc on route 28: PASS (slice within 0.6% on every layer; top M2 +4.6%, others within 2.1%); see runs/route28.rst"
ci_66819a3,both,ci,,,,,,,,66819a3,.ci/run on a clean clone with no HOME: passed in 1492 s; see runs/ci_time.rst
release11,both,release,21.7,0.0,7.4,,0,,,842522d,"signoff --release: slice SIGNOFF PASS (record 18 of 18), top SIGNOFF FAIL on ir alone (record 19 of 19); final DEFs byte for byte route 28; own checks pass on a second run after the disk filled; handoff read back; see runs/release.rst"
ci_51aa553,both,ci,,,,,,,,51aa553,.ci/run on a clean clone with no HOME: passed in 1554 s; see runs/ci_time.rst
ir_retry29,ren_top,signoff,,,,,,,,66819a3,"signoff run --only ir on route 28's top again on 2026-12-22 (signoff 1.6d): 2.0821% VSS at u_slice0; row stays 'tool:'; see runs/route29.rst"
macro_exp29a,ren_slice,final,52.8,,13.1,85,0,,34197,4cf2eac,"experiment (8 threads) on route 28's placement: one macro clock buffer at the macro's pins, fed from its leaf's branch; see runs/route29.rst"
macro_exp29b,ren_slice,final,53.2,,13.4,49,0,,33884,4cf2eac,"experiment (8 threads): one buffer at the macro's pins fed from the trunk (50 ps lead); the registers' mean arrival rose 8.0 ps at SS; see runs/route29.rst"
macro_exp29b_top,ren_top,final,-1.8,0.0,13.2,111,0,,50405,4cf2eac,"experiment (8 threads): top on macro_exp29b's slice; global route 121 tracks over, -76.6 ps after its repair; routed -48.1 ps before its ECO; see runs/route29.rst"
macro_exp29c,ren_slice,route,,,,,2,,,4cf2eac,"experiment (4 threads): tap and macro buffers, tap for a 50 ps lead; detailed routing stopped with 2 violations at the macros' pin-edge corners; see runs/route29.rst"
macro_exp29d,ren_slice,final,48.4,,13.0,70,0,5165,33751,4cf2eac,"experiment (4 threads): tap no later than the registers' mean (the committed rule); hold buffers 3145 (82 at the macros); sign-off slack alone +51.8 ps setup, +11.2 ps hold; see runs/route29.rst"
strip_exp29_top,ren_top,final,12.8,0.0,11.8,9,0,,49571,d880463,"experiment (8 threads): top on macro_exp29d's slice with the north strip closed; global route 0 before its repair, 9 after; routed +4.5 ps, 11.5 ps FF hold (+3.3 and 6.5 ps without the strip closed); sign-off slack alone +12.5 ps, +11.0 ps; flat timing FAIL (-3.78 ps SS setup, -5.04 ps FF hold); see runs/route29.rst"
port_exp29_top,ren_top,eco,13.4,0.0,12.5,,0,,49586,280cb58,"experiment: strip_exp29_top's ECO again with every port delay also timed from the unit's mean; flat timing PASS (+2.00 ps SS setup, +7.24 ps FF hold); see runs/route29.rst"
route29,ren_slice,final,48.4,,13.0,70,0,5165,33751,dd6acdb,"route 28's placement with the macros' clock taps; hold buffers 3145; --record SIGNOFF PASS (setup +51.8 ps, hold +11.2 ps); see runs/route29.rst"
top_route29,ren_top,final,4.5,,11.5,9,0,,,dd6acdb,"top with the north strip closed; global route 0 tracks over before its repair, 9 after; -79.1 ps after its repair; see runs/route29.rst"
top_eco29,ren_top,final,13.4,0.0,12.5,,0,,49586,dd6acdb,"ECO with every core_clk port delay also from the unit's mean (reference within 0.1 ps); --record SIGNOFF OPEN on ir alone (setup +14.7 ps, hold +11.9 ps, IR VSS 2.072%); every own check passes, flat timing +2.00 ps setup, +7.24 ps hold; see runs/route29.rst"
rc_check29,both,check,,,,,,,,dd6acdb,"check-layer-rc on route 29: PASS (slice within 1.1%; top M2 -3.8%, M6 +3.2%, others within 2.6%); see runs/route29.rst"
ci_5ce526f,both,ci,,,,,,,,5ce526f,.ci/run on a clean clone with no HOME: passed in 1416 s; see runs/ci_time.rst
rebuild29,both,final,,,,61,0,,,f785480,"clean clone of f785480 with --record: runs/signoff.csv identical to route 29's; slice SIGNOFF PASS; top SIGNOFF OPEN on ir alone (VSS 2.0719% at u_slice0, sign-off 1.6d); every own check passes; top survivors 7 and 18 listed; see runs/route29.rst"
chan_exp30a,ren_slice,place,,,,,,,,f785480,"cells held to 45% in front of and under each checkpoint macro's pin face: stopped in detailed placement (DPL-0033, fixed taps under a density-limited blockage); see runs/route29.rst"
chan_exp30b,ren_slice,final,45.1,,13.8,88,0,5232,34666,f785480,"soft blockages 3 um in front of each macro's pin span and 2.16 um under its pin corner: overflow 86 first / 88 after repair (route 29: 61 / 70), not taken; see runs/route29.rst"
ci_f785480,both,ci,,,,,,,,f785480,.ci/run on a clean clone with no HOME: passed in 1276 s; see runs/ci_time.rst
release29,both,final,,,,,,,,00229d0,"release run of route 29 in the rebuild clone: slice SIGNOFF PASS, top SIGNOFF FAIL on ir alone, record reproduced (18 and 19 figures), own checks PASS; hand-off not built; see runs/release.rst"
macro_exp31,ren_slice,global route,25.1,,,176,,,,3a1a739,"west checkpoint macro lowered to y 69.12 um so that its data pins face their loads: overflow 176 at the first global route (route 29: 61), slack at global route +25.1 ps (route 29: +31.2), stopped there, not taken; see runs/route29.rst"
release12,both,final,14.7,,11.9,,0,96488.7,,3a1a739,"release 1.2: clean clone of 3a1a739 with --release (54 min), record reproduced (18 and 19 figures), slice SIGNOFF PASS, top SIGNOFF FAIL on ir alone (VSS 2.0719% at u_slice0, tried again as tool:), own checks PASS, hand-off built and read back in 1.6 min; see runs/release.rst"
ci_15f2b27,both,ci,,,,,,,,15f2b27,".ci/run on a clean clone with no HOME, a sign-off DRC run beside it: passed in 1262 s; see runs/ci_time.rst"
drc_draws12,both,final,,,,,0,,,3a1a739,"release 1.2 DRC on other window draws: slice seeds 1 and 2 (36 of 78 windows each), top seeds 1 and 2 (208 of 1037 each): no judged marker; first top seeds 2 and 3 stopped; see runs/release.rst"
signoff54c99d7,both,final,14.7,,11.9,61,0,96488.7,,54c99d7,"clean clone, make -k -j 2 signoff --record (48.5 min): runs/signoff.csv unchanged, slice SIGNOFF PASS, top SIGNOFF OPEN on ir alone, own checks PASS; slice mutants 96.7%/95.0% (survivors 9, 92), top 93.3%/100%; see runs/route29.rst"
signoff33ddaf9,both,final,14.7,,11.9,61,0,96488.7,,33ddaf9,"clean clone, make -k -j 2 signoff --record (52.5 min) after the bench counts the rename latency of every decode group: route 29's figures again, runs/signoff.csv unchanged, slice SIGNOFF PASS, top SIGNOFF OPEN on ir (VSS 2.0719%, tool:) and goals (bench_max_rename_latency 8 against 6), own checks PASS; top mutants 93.3%/95.0% (110 counted); see runs/latency_rebuild.rst"
ci_6e51125,both,ci,,,,,,,,6e51125,".ci/run on a clean clone with no HOME, alone on the machine: passed in 1200 s; see runs/ci_time.rst"
drc_draws29,both,final,,,,,0,,,33ddaf9,"route 29 rebuilt at 33ddaf9, DRC on other window draws: slice seeds 3 and 4 (36 of 78 windows each), top seeds 3 and 4 (208 of 1037 each), side by side: no judged marker; see runs/release.rst"
release13,both,final,14.7,,11.9,,0,96488.7,,31501c1,"release 1.3: clean clone of 31501c1 with --release (44 min), record reproduced (18 and 19 figures), DEFs and netlists byte for byte those of signoff33ddaf9, slice SIGNOFF PASS, top SIGNOFF FAIL on ir (tool:) and goals (rename latency 8 against 6), own checks PASS, hand-off built and read back in 1.8 min; see runs/release.rst"
signoffd8fe2d3,both,final,14.7,,11.9,61,0,96488.7,,d8fe2d3,"clean clone, make -k -j 2 signoff --record (44 min) after text changes only: route 29's figures again, runs/signoff.csv unchanged, slice SIGNOFF PASS, top SIGNOFF OPEN on ir (VSS 2.0719%, tool:, retried) and goals (bench_max_rename_latency 8 against 6), own checks PASS; top mutants 93.3%/100.0% (110 set aside by rule); see runs/latency_rebuild.rst"
drc_cover29,both,final,,,,,0,,,d8fe2d3,"route 29 rebuilt at d8fe2d3, slice DRC seeds 1 to 7, 9 and 11: no judged marker; flow/scripts/drc_window_cover.py counts the draws' windows: slice 75 of 78 in ten draws (three over the checkpoint macros never drawn), top 445 of 1037 in five; see runs/release.rst"
ci_740ce44,both,ci,,,,,,,,740ce44,".ci/run on a clean clone with no HOME, four DRC clip draws beside it for about three minutes: passed in 1151 s; see runs/ci_time.rst"
