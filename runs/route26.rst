Routes 26 and 27: the top's layer values measured again
=======================================================

Both took the top's capacitance measured on the route before and left the slice's values, and
so its layout (byte for byte route 23's), as they were. Made on 2026-12-21.

Route 26 (commit 092640e, reverted in 38f66c8)
----------------------------------------------

Commit 092640e took the top's values measured on route 25 (``make layer-rc-table
RC_LEVELS=ren_top``: M2 0.1972, M3 0.1720, M4 0.2140, M5 0.1938, M6 0.1864, M7 0.1817 fF/um), and
a clean clone ran ``make -k -j 2 signoff SIGNOFF_FLAGS=--record FLOW_THREADS=8``.

- Layout: global route 9 tracks over the derated capacity; routed +31.2 ps SS setup and 5.2 ps
  FF hold before the ECO, +27.9 ps and 10.1 ps after; 48,706 cells; 0 router violations.
- Sign-off: slice SIGNOFF PASS; top SIGNOFF OPEN on ``ir`` alone (2.065% VSS, 1.99% VDD), setup
  +35.4 ps, hold +10.8 ps, clock skew 42.2 ps, slew 32.0 ps, power 230.51 mW.
- Own checks: ``flat-timing`` FAILED on hold, -9.25 ps at SS and -3.72 ps at FF (both modes),
  on a path from the top's input ``dec_group[165]`` through the top's logic into
  ``u_slice6/g_reg[8].u_register.arch_old[1]``; route 25 held +7.44 ps. ``check-layer-rc``
  failed: the top's M2 +5.5% (M3 +2.4%, M4 -1.8%, M5 -0.8%, M6 -3.4%, M7 -2.4%; M2 wire
  200,752 um), the slice as before. Stage margins, scan shift, utilization, channels, SLVT
  (top 19.44%) and IR share (0.895%, 0.817%) passed.

A failing flat-timing check is a step back from route 25, so the table went back to route 25's
values (commit 38f66c8) and the committed flow builds route 25 again. The hold miss crosses the
slice's pins, where the top's budget and the slice's view meet; it was not looked into further.

Route 27 (experiment, not committed, not signed off)
----------------------------------------------------

In a clone of 092640e holding route 26's build folder, ``make layer-rc-table RC_LEVELS=ren_top``
on route 26's extraction gave the top M2 0.1869, M3 0.1680, M4 0.2181, M5 0.1953, M6 0.1929 and
M7 0.1863 fF/um, and ``make route FLOW_THREADS=4`` rebuilt the top alone (the slice's netlist came
out unchanged, so its layout was kept). Its final DEF, extracted and measured as the check does
(``rc_data.tcl`` and ``layer_rc_fit.py`` run by hand against route 25's slice data), read the
top's C within 1.9% on every layer: M2 +1.0%, M3 +0.1%, M4 -0.4%, M5 -1.9%, M6 -0.0%, M7 -0.4%
(M2 wire 190,448 um). Its timing was worse: routed -4.8 ps SS setup before the ECO and +15.9 ps
after it, 52,329 cells. It was built on 4 threads, and the flow's layouts repeat only at a fixed
thread count, so it is not the layout that the committed flow (8 threads) would build; it shows
that the top's measured values can settle within 5% (route 23 to 27, M2: 0.1794, 0.1972, 0.1869,
0.1851 fF/um), not a layout to sign off.
