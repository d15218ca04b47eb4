Route 25: the top rebuilt on its measured capacitance
=====================================================

Route 25 is the layout of commit bde4bb3, built in a clean clone by ``make -k -j 2 signoff
SIGNOFF_FLAGS=--record FLOW_THREADS=8`` on 2026-12-21 (start to the last own check in about 85
minutes). The top takes the capacitance measured by layer on route 23 (commit d796fc1's
check); the slice keeps route 22's fit, because its rebuild on new values stopped at global
route (runs/route24.rst). The slice's ``layer_rc_ren_slice.tcl``, netlist, floorplan and final
DEF are byte for byte those of route 23, so every slice figure below is route 23's, measured
again. The make ended with exit 2, as it must while the top's sign-off is not a pass: the top's
sign-off gave SIGNOFF OPEN on ``ir`` alone (its 'tool:' row), the Makefile then ran the own
checks, and those failed on ``check-layer-rc`` alone.

Layout
------

=======================================  ====================  ====================
Figure (flow's reports)                  ``ren_top`` route 23  ``ren_top`` route 25
=======================================  ====================  ====================
Synthesis cells, worst setup slack       27,324, -42.6 ps      27,344, -40.0 ps
Placement, SS setup (check's timing)     -41.7 ps              -23.5 ps
After CTS repair, SS setup               +25.8 ps              +29.0 ps
Global route, after its repair           -41.0 ps              -48.1 ps
Global route overflow (derated)          2 tracks              50 tracks
Routed, before the ECO, SS setup, FF     +32.3 ps, 5.7 ps      +28.8 ps, 5.5 ps
hold
After the ECO, SS setup, FF hold         +11.3 ps, 9.4 ps      +29.2 ps, 11.5 ps
Cells after the ECO (no fill or taps)    48,608                49,396
Router violations                        0                     0
=======================================  ====================  ====================

The ECO now moves the top's setup slack by +0.4 ps (route 23: -21.0 ps) and clears the 12 slew
violations that routing left. The global-route stage still reads 77 ps below the routed slack;
runs/route24.rst, section on the top's estimates, has the causes read on route 23.

Sign-off
--------

``signoff run --record``: slice SIGNOFF PASS, 27 passed (figures as route 23: setup +57.6 ps
SS, hold +11.9 ps FF, IR 0.828%). Top SIGNOFF OPEN, 27 passed, open ``ir``: setup +40.6 ps, hold
+11.4 ps, clock skew 56.8 ps, clock slew 36.2 ps, power 230.31 mW, wire 1,655,320 um, DRC 0
judged markers on 208 of 1,037 windows, LVS pass, mutants 93.3% and 95.0%, lines and branches
99.5% and 98.1% (99.4% and 97.8% by the design's own bench alone). IR drop: 1.99% VDD at ``u_slice7``, 2.065% (14.5 mV) VSS at ``u_slice0``'s
terminal node, as on route 23. runs/signoff.csv holds the recorded figures.

Own checks (the same clone)
---------------------------

======================================  ===============================================
Check                                   Route 25
======================================  ===============================================
scan-shift                              pass, every chain of both levels
flat-timing                             pass: func SS setup +29.21 ps, FF hold +7.44 ps;
                                        shift hold +7.44 ps
check-utilization                       pass, 61.9%
check-channels                          pass, 10.8 um
check-slvt-<level>                      pass, slice 5.41%, top 20.46%
check-layer-rc                          FAIL, below
check-stage-margins-ren_slice           pass (as route 23)
check-stage-margins-ren_top             pass: optimism -64.1, -11.6 and -88.7 ps against
                                        44, 21 and 10 ps
check-ir-share                          pass: own cells 0.844% VDD, 0.870% VSS
======================================  ===============================================

Layer R and C on route 25 (C in fF/um; used is what the level was built with):

=====  ========  ========  =======  =========  ========  ========  =======  =========
Layer  Slice     Slice     Slice    Slice      Top       Top       Top      Top
       used      measured  miss     wire (um)  used      measured  miss     wire (um)
=====  ========  ========  =======  =========  ========  ========  =======  =========
M2     0.2558    0.2049    +24.8%   41,623     0.1794    0.1972    -9.0%    226,268
M3     0.1874    0.1798    +4.2%    81,281     0.1659    0.1720    -3.5%    228,976
M4     0.1968    0.2122    -7.3%    66,631     0.2177    0.2140    +1.7%    270,293
M5     0.2083    0.2063    +1.0%    63,973     0.1975    0.1938    +1.9%    210,836
M6     none      none      none     0          0.1979    0.1864    +6.2%    345,000
M7     none      none      none     0          0.1916    0.1817    +5.4%    350,867
=====  ========  ========  =======  =========  ========  ========  =======  =========

R is within 0.1% everywhere. The top's own figures hold M3, M4 and M5 and miss M2, M6 and M7.
Its wiring moved between routes 23 and 25: M2 and M3 carry 25% and 21% more wire (226,268 and
228,976 against 180,870 and 189,312 um), M6 and M7 9% and 6% less, with the total capacitance of
its fitted nets unchanged (310,782 against 310,476 fF). The measured C per um of a layer rose
where its wire rose (M2 +9.9%) and fell where it fell (M6 -5.8%), which is the coupling to
neighbours on a fuller or emptier layer. So a value per layer that ignores how full the layer
is moves with the layer split, and the split moved with the new layout. The estimator's
``set_layer_rc -crowding`` (capacitance of a lone and of a crowded wire) is the form that would
follow it; not tried.

Result: route 25 keeps every check that route 23 passed, improves the top's slack after the ECO
(+29.2 against +11.3 ps) and its flat timing (+29.21 against +11.25 ps), and leaves
``check-layer-rc`` failing at both levels (the slice on values it was not rebuilt with, the top
on M2, M6 and M7), and the top's global route with 50 tracks of derated overflow against 2.

Slice timing views
------------------

The slice's views are written one corner a session (``flow/scripts/abstract.tcl``, called once
for fast, typical and slow) from the constraints without their ``set_driving_cell`` lines. On
route 25 the clock-to-output arc of ``restore_valid`` starts at 215.3 ps in the fast view,
271.6 ps in the typical and 372.6 ps in the slow one (first entry of each ``cell_rise`` table),
so the fast view does not carry the slow corner's delays.
