Top routing with area pins on the slice
=======================================

The top of *Top clock tree and routing* did not route, because every one of a slice's 803 pins lay
on its south edge while its LEF blocked M1 to M5 over the whole outline. Each pin could be reached
only from the band, so the band carried the slices' escapes as well as the trunk, and the global
router ended at 15,170 tracks of overflow while M6 and M7 over the slices stayed under a tenth
used.

Area pins or an open strip
--------------------------

The slice now has area pins. Each signal pin is an M5 shape of 0.024 x 0.192 um inside the slice,
centered on a track of the top's M6, so that a trunk wire running east or west over the slices
reaches the pin with a single V5 where it passes. A broadcast net (shared by four or eight slices)
then stays on one M6 track from the column to the farthest slice. The pins are spread from south
to north in the trunk order of the old edge pins. A pin whose net only one slice drives or reads
(the lookups, offers, release counts, restore and checkpoint maps) gets four tracks of the range
and a shared pin gets one, since up to four slices' copies of such a net run side by side towards
the column. The east-west position is spread over the free M5 tracks by the golden ratio. Pins keep
0.2 um clear of the slice's M5 straps and of the top's M6 straps over the slice, and stay out of
the checkpoint macros and their halos. The slice's LEF keeps M1 to M5 blocked, with a window in the
M5 obstruction around each pin (a wire's spacing beside it and 0.048 um beyond its ends).

The open strip along the south edge was not built. The probe of the first record showed that it
still left 140 gcell edges short of real tracks after four rounds, and it keeps every net's drop at
the slice's south edge, where the band has to turn it. Area pins move the turn onto M6 over the
slice.

Two changes at the top go with the pins. Cells under the slices are kept to the band's bottom 16
rows (4.32 um): the band's rows and taps above them are cut out, and a hard blockage keeps global
placement off that area. In the first run with area pins about 15,000 of the top's cells were
placed in the band, and 4,294 nets then had to climb over the slices' south edge under
``u_slice2`` and ``u_slice3``, where only M7 crosses (``GRT-1285``). The flow's design repair after
global routing is also skipped. On the routed trunk it inserted 32,284 buffers in 28,943 nets,
and because the top has no rows over the slices they were legalized into the column and the band.
The reroute then rose from 59 to 1,324,380 tracks of overflow. The top is therefore repaired on
placement estimates at the clock tree only.

Each slice output is driven by a ``BUFx12f_ASAP7_75t_L`` that later repair may not change. The
first repeater of the top can now be 100 um or more from a pin, and the slice's own small drivers
saw 40 fF (``release_count[3]``: 440 ps and a 336 ps slew at its pin after the clock tree).

Runs
----

Runs 8 to 11 were made with ``make top-route`` on 8 threads, which rebuilt the slice from
synthesis where its floorplan or hooks had changed. Run 12 rebuilt the top alone from its clock
tree, with ``make -o build/ren_slice/pnr/cts_hooks.stamp build/ren_top/final/ren_top.def`` (the
stamp's full path).

=====  ===================================  ======================  ===============  ==========  ================
Run    Change                               Global route overflow   Edges short of   Router      SS setup, FF hold
                                            (tracks)                real tracks      violations  (ps)
=====  ===================================  ======================  ===============  ==========  ================
7      edge pins, band 34.56 um (before)    15,170                  495              239,785     not reached
8      area pins, band 25.92 um             130,568                 7,844            not run     not kept
9      band rows cut under the slices       59, then 1,324,380      0, then 133,531  not run     -94.1 after the
                                            after design repair                                  tree
10     strong slice outputs, no design      36                      0                0           -39.3 after the
       repair after global route                                                                 tree; -126.5,
                                                                                                 -2.7 final
11     run 10 with a setup and hold         36 before the repair,   1 after it       581 after   -124.4, +4.0 at
       repair on the global route           not printed after it                     9 rounds    global route
12     run 10 with the test nets repaired   83                      0                0           -49.1 after the
       at the tree, hold margin 20 ps                                                            tree; -153.9,
                                                                                                 0.0 final
=====  ===================================  ======================  ===============  ==========  ================

Overflow is counted against the router's derated capacity (a quarter held back on M2 to M5, a
tenth on M6 and M7), and every edge left over it in runs 9, 10 and 12 still had free tracks. Setup and
hold of runs 10 and 12 are from the final report on the extracted parasitics, one SPEF read for each
corner. Run 10's worst setup path runs inside the column, from ``u_offer_queues.g_queue[0].count[2]``
to ``u_alloc_buffer.entry[5][4]`` (20 levels), with no repair on its routed wires, and the worst
hold path ends on the scan input of ``u_broadcast.bc_arch[20]``.

Run 11 repaired setup and hold on the global route's wires with a hook (setup from -257.3 to
-124.4 ps on the router's estimates, hold from -51.3 to +4.0 ps). The detailed router then did not
converge: it fell from 45,966 violations to 581 in nine rounds, still mostly shorts and V6 spacing
on M6 and M7 next to the column, and the run was stopped after about 30 minutes. The hook was taken
out again.

Run 12 is the one that the flow now reproduces, and its DEF and GDS are the ones in
``build/ren_top/final``. ``scan_en`` and ``scan_mode`` are held at 0 by case analysis, so design
repair had left them unbuffered, and the sign-off saw 938 ps of slew at ``u_slice7/scan_mode``.
After the clock tree the hook now lifts their case analysis for one design repair, which added 247
buffers, and the hold margin of the tree's repair is 20 ps in place of 8. Hold then met in the
final report, and setup lost another 27 ps to the 2,300 extra hold buffers in the column.

The slice itself still routes clean. Its final report (area pins and the strong output drivers)
reads 33.2 ps of setup and 30.5 ps of hold at SS and 13.9 ps of hold at FF, against 31.7, 9.3 and
5.2 ps before, with 194 tracks of overflow on the derated capacity against 2,925.

Trunk figures
-------------

The figures of the design review's R9, with the wire over the slices measured in the routed DEF by
``flow/scripts/layer_use.py`` against the length of every track over them:

==========================================  =========================  =========================
Figure                                      Run 7 (edge pins)          Run 12 (area pins)
==========================================  =========================  =========================
Die, aspect ratio                           583.6 x 168.8 um, 3.46:1   585.8 x 160.1 um, 3.66:1
Global route overflow                       15,170 tracks              83 tracks, none short of
                                                                       real tracks
M6 signal wire over the slices              9.4%                       17.4% (8.9 to 9.8% over
                                                                       slices 0 to 2 and 5 to 7,
                                                                       42.9% over ``u_slice3``,
                                                                       38.7% over ``u_slice4``)
M7 signal wire over the slices              7.9%                       24.7%
Router violations                           239,785                    0
==========================================  =========================  =========================

Run 10 gave the same figures within half a point.

M6 is used most over the two slices beside the column, where the trunks leave it. Over the outer
slices more of the wire is on M7, from the repeaters in the band's bottom rows up to the pins.

Sign-off
--------

``signoff run signoff/ren_top.toml --only slack,electrical,clocks --out build/signoff_timing_ren_top``
was run on runs 10 and 12. Both passed ``clocks`` and failed ``slack`` and ``electrical``:

==============================  ==============================  ==============================
Item                            Run 10                          Run 12
==============================  ==============================  ==============================
Setup at SS                     -102.0 ps, 160 endpoints        -143.9 ps, 161 endpoints
Hold at FF                      -4.6 ps, 7 endpoints            -0.3 ps, 1 endpoint
Slew at SS (limit 320 ps)       36 pins, worst 938 ps           12 pins, worst 397 ps
                                (``u_slice7/scan_mode``)        (``rebuffer15979/A``)
==============================  ==============================  ==============================

The worst setup paths run inside the allocation column, from the offer queues' counts to
``u_alloc_buffer`` (about 20 levels). They met within 50 ps on the placement's estimates after the
clock tree and lost about 100 ps on the routed wires, which nothing repairs now. Since the top
missed by far, its whole sign-off was not run.

The slice was rebuilt with the area pins and its whole sign-off was run again
(``signoff run signoff/ren_slice.toml --out build/signoff_slice``). Every layout, timing and deck
check passed, among them routing, drc, lvs, slack (setup +48.1 ps, hold +13.7 ps), electrical,
clocks, ir and macros. It failed ``bench`` and ``coverage`` only on pending rows for the parity test
that now passes, and ``record`` on the wire length (294,790 um against 315,120 um recorded), and
``mutants`` stays open at 80%.

Checks
------

``make check-floorplan`` now holds the slice's pins as M5 area pins inside the core, off the
macros' halos and a spacing clear of the M5 straps in the DEF, and at the top holds every slice pin
clear of the top's M6 straps. Both passed on the placed levels. Each new item was seen to fail
once: the old edge-pin DEF failed the layer and core items, a copy of the slice's DEF with one pin
moved onto a strap failed the strap item, and a copy of the slice's LEF with one pin under an M6
strap failed the top's item for all eight slices. ``flow/scripts/lef_pin_windows.py`` refuses a
LEF whose pins touch the outline, and did so on the old edge-pin LEF.

Not checked
-----------

The top's whole sign-off, flat timing across the levels and the project's own checks on the routed
top (stage margins, SLVT share, layer fit on M6 and M7) were not run. Run 11's hook and database
were not kept in the flow. A timing ECO on the routed top (``flow/scripts/eco.tcl``) was not tried.
The test-net repair in ``flow/scripts/cts_post.tcl`` acts only where ``TEST_PORTS`` is set (the top),
so the slice was not rebuilt for it. That hook and a comment in ``flow/scripts/floorplan_top.py``
are newer than the built levels, so a plain ``make route`` rebuilds both.
