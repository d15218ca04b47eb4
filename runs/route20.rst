Route 20 to 23: fitted RC and derived margins in the set-up, then each level's own RC
=====================================================================================

Route 20 is the first layout made with the layer R and C fitted on routes 18 and 19 and with the
stage margins derived on them (placement 44, CTS 21, global route 10 ps, guard 10 ps), and with
the checkpoint macros' M4 rails joined to the slice's straps by two-cut via arrays (commits
78c4179 to dfef744). It was built by ``make -k -j 2 signoff SIGNOFF_FLAGS=--release
FLOW_THREADS=8`` in a clean clone of dfef744.

Route 20, layout
----------------

=======================================  ====================  ====================
Figure (flow's final report)             ``ren_slice``         ``ren_top``
=======================================  ====================  ====================
Placement, SS setup before its repair    +48.8 ps              -228.6 ps
Placement, SS setup after its repair     +54.1 ps              not read
After CTS repair, SS setup               +38.8 ps              -15.2 to +22.3 ps
Global route overflow (derated)          142 (route 18:        4 (route 19: 171)
                                         1,124)
Global route, SS setup after its repair  +25.3 ps              -250.3 to -0.56 ps
Routed, SS setup before the ECO          +27.0 ps              +12.2 ps
Routed, FF hold before the ECO           +14.2 ps              +2.2 ps
After the ECO (4 rounds), SS setup,      no ECO                +10.9 ps, +2.2 ps
FF hold                                                        (SS hold 15.3 ps)
Pins over the slew and load limits       0                     471 before the ECO,
                                                               15 after
Router violations                        0                     0
Core area, cells                         5,245 um2 at 71%,     68,192 um2, 49,752
                                         34,886 cells          cells after the ECO
=======================================  ====================  ====================

The top's global-route overflow fell from 171 to 4 tracks and its routed slack before the ECO
rose from -13.9 to +12.2 ps, so the ECO now moves the slack by -1.3 ps, where it gave +16.0 ps on
route 19. The global-route repair ends within 0.6 ps of zero, and routing then gains 12.8 ps.

Route 20, sign-off
------------------

The clean checkout's ``make signoff`` failed. The slice's ``--release`` run failed one check,
``record``: the figures had moved from the committed record of route 18 (wire length 275,075 um
against 288,758 um), and a release run compares them with runs/signoff.csv. The top's sign-off,
which depends on the slice's, was therefore not run, and ``make handoff`` then stopped on the
missing top report after it had read back the slice's GDS. A release needs a ``--record`` run
committed first.

The slice's ``signoff run --record -j 7`` on route 20 gave **SIGNOFF PASS** with 27 checks
passed: setup +42.0 ps (SS), hold +13.8 ps (FF), clock skew 22.4 ps, clock slew 37.2 ps, static
IR drop 0.828% (5.80 mV), power 24.77 mW, mutants caught 96.7% and 90.0%, lines and branches
covered 98.84% and 97.32%, 28,071 cells after synthesis, die 7,742.3 um2, wire 275,075 um.

The top's ``--record`` run had passed placement, size, structure, design, grid, macros,
crossings, equiv, electrical, parasitics, slack (36 of 36 paths) and corners when the machine
was shut down, and the run and a DRC run beside it ended with it. No top verdict of route 20
exists.

Own checks on route 20: ``check-stage-margins-ren_slice`` passed (placement 12.1 ps more
optimistic than the sign-off against 44 ps, CTS -3.2 against 21, global route -16.7 against 10,
routed before any ECO +27.0 ps); ``check-utilization`` passed (61.8%), the SLVT share passed
(slice 3.77%, top 15.25%) and the channel check passed (10.8 um).

Route 20, layer R and C
-----------------------

``make check-layer-rc`` on route 20, with the values fitted over both levels' nets of routes 18
and 19, failed: over both levels R was within 0.1% on every layer, and C missed by +7.9% on M2
(M3 -1.8%, M4 +0.2%, M5 +1.7%, M6 -0.4%, M7 -2.7%). Judged at each level on its own nets the
misses were larger at the slice:

=====  =====================  =====================
Layer  ``ren_slice``, C used  ``ren_top``, C used
       against its own fit    against its own fit
=====  =====================  =====================
M2     -19.0%                 +8.2%
M3     -14.0%                 +3.5%
M4     +23.1%                 within 3%
M5     -4.5%                  within 3%
M6     not routed             within 3%
M7     not routed             within 3%
=====  =====================  =====================

The levels' wiring differs: the slice is a dense block routed on M2 to M5, the top routes long
band and column nets on M2 to M7. A fit over both levels' nets is ruled by the top, which has
about five times the wire, so it cannot hold at the slice. The top's own M2 fit also moved by
about 8% between route 19 (0.1739 fF/um) and route 20 (0.1607 fF/um), as the overflow fell from
171 to 4 tracks: where the router packs M2 tracks side by side, each wire couples to more
neighbours. A fit with the via capacitance held non-negative moved M2 by 7% as well, so the
via columns do not explain it.

Route 21 and 22, each level's own fit
-------------------------------------

Route 21 made route 20 again from commit f38928a on a new machine, at 8 threads. Its final
reports match route 20's in every figure above (slice +27.0 ps SS setup and +14.2 ps FF hold,
top +10.9 ps and +2.2 ps after the ECO, 68,192 um2, 49,752 cells), and ``check-layer-rc`` on it
printed route 20's fit to the last digit. ``make layer-rc-table`` took each level's own fit of
route 21 into the set-up (commit 636944d), which now writes one layer RC file for each level.

Route 22 (commit b41407a) was made with those values:

=======================================  ====================  ====================
Figure (flow's final report)             ``ren_slice``         ``ren_top``
=======================================  ====================  ====================
Placement, SS setup before its repair    +2.1 ps               -236.6 ps
Global route overflow (derated)          624                   94
Global route, SS setup after its repair  not read              +4.5 ps (estimate)
Routed, SS setup before the ECO          +36.4 ps              -8.8 ps
Routed, FF hold before the ECO           +12.9 ps              +1.2 ps
After the ECO, SS setup, FF hold         no ECO                +10.7 ps, +10.5 ps
Router violations                        0                     0
Core area, cells                         5,277 um2 at 72%,     68,276 um2, 49,182
                                         35,469 cells          cells after the ECO
=======================================  ====================  ====================

Its layer fit, with the same method, missed on the slice's M2 (-8.8%) and M3 (-6.8%), and the
top's M3 was undecided: its C moved from 0.1339 to 0.1154 fF/um, with a standard error of 1.2%.
The C fit had a term for each via layer beside the layers, and those terms traded capacitance
with M2 and M3 (V1 fitted at -0.019 fF a cut, V5 at +0.21). They are also not what the
estimates before routing use, since ``set_layer_rc`` gives a via resistance only, so the via
share of each net's capacitance was left out of every estimate. Fitted over the layers' wire
alone, C moved between routes 21 and 22 by at most 5.7% (the top's M3) and by 3% or less on every
other layer of both levels:

=====  ====================  ====================  ====================  ====================
Layer  Slice, route 21       Slice, route 22       Top, route 21         Top, route 22
=====  ====================  ====================  ====================  ====================
M2     0.2561                0.2558                0.1829                0.1792
M3     0.1822                0.1874                0.1548                0.1459
M4     0.1925                0.1968                0.2405                0.2423
M5     0.2053                0.2083                0.2046                0.2030
M6     not routed            not routed            0.1773                0.1750
M7     not routed            not routed            0.1710                0.1704
=====  ====================  ====================  ====================  ====================

C is in fF/um. The layers-only fit also reproduces each level's total extracted capacitance
within 2.5% (slice 56.4 against 55.2 pF, top 295.8 against 303.3 pF on route 22). The check now
fits C over the layers alone (commit 3213776), and the set-up takes that fit of route 22, which
is 3% to 19% above the values route 22 used. Route 22's whole sign-off was stopped after the
slice's had started, so that route 23 could be made with the new values.

Route 23, the layers-only fit
-----------------------------

Route 23 (commit 3213776) was made with each level's layers-only fit of route 22, in a clean
clone by ``make -k -j 2 signoff SIGNOFF_FLAGS=--record FLOW_THREADS=8``.

=======================================  ====================  ====================
Figure                                   ``ren_slice``         ``ren_top``
=======================================  ====================  ====================
Placement, SS setup before its repair    +20.8 ps              -263.2 ps
Placement, SS setup (stage check)        +98.0 ps              -41.7 ps
After CTS repair, SS setup               +43.9 ps              +25.8 ps
Global route overflow (derated)          187                   2
Global route, SS setup (stage check)     +24.1 ps              -262.5 to -41.0 ps
                                                               by its repair
Routed, SS setup before the ECO          +54.0 ps              +32.3 ps
Routed, FF hold before the ECO           +12.6 ps              +5.7 ps
After the ECO, SS setup, FF hold         no ECO                +11.3 ps, +9.4 ps
Pins over the slew limit                 0                     20 before the ECO, 0
Router violations                        0                     0
Core area, cells                         5,237 um2 at 71%,     68,316 um2, 48,608
                                         34,705 cells          cells after the ECO
=======================================  ====================  ====================

The top's ECO took its FF hold from +5.7 to +9.4 ps and its 20 slew pins to none, at a cost of
21 ps of SS setup in its first round. The global-route overflow fell to 2 tracks at the top, but
the slice still read 187 tracks over the derated capacity, so detailed routing started with
overflow at the slice, and its router then left no violation.

Whole sign-off (``--record``, the slice at ``-j 6`` beside the top's layout, the top at ``-j 14``):

==========================  ===================================  ===================================
Figure                      ``ren_slice``                        ``ren_top``
==========================  ===================================  ===================================
Verdict                     SIGNOFF PASS, 27 checks              SIGNOFF FAIL, 26 checks passed
Failed or open checks       none                                 drc (its pending row found nothing
                                                                 to fail), ir (open, 'tool:')
Setup, worst of all         +57.6 ps (SS)                        +38.5 ps (SS)
Hold, worst of all          +11.9 ps (FF)                        +8.7 ps (FF)
Clock skew, slew            29.4 ps, 31.1 ps                     51.2 ps, 39.4 ps
Static IR drop              0.828% (5.80 mV)                     2.065% VSS at u_slice0's terminal
                                                                 node, 1.987% VDD at u_slice7's
Power                       24.60 mW                             230.25 mW
Mutants caught              96.7%, 90.0%                         93.3%, 95.0%
Lines, branches covered     98.84%, 97.32%                       99.47%, 98.08%
DRC                         0 markers (36 of 78 windows)         0 markers (208 of 1,037 windows)
Die                         7,742.3 um2                          96,557.9 um2
==========================  ===================================  ===================================

The top's DRC check failed only because the pending row ``ren_top:drc`` found nothing to fail:
the two-cut via arrays at the checkpoint macros' M4 rails (commit 78c4179) cleared the 108
markers of M4.W.3 that route 19 read. The row was removed from signoff/pending.

Own checks on route 23 (``make -k own-checks`` in the same clone, since the top's failed
sign-off stopped ``make signoff`` before them):

==================================  ==================================================  ========
Check                               Figure                                              Verdict
==================================  ==================================================  ========
``check-layer-rc``                  see below                                           FAIL
``check-stage-margins-ren_slice``   optimism: placement +40.4 ps (margin 44), CTS       PASS
                                    -13.6 (21), global route -33.5 (10)
``check-stage-margins-ren_top``     optimism: placement -80.1 ps (margin 44), CTS       PASS
                                    -12.7 (21), global route -79.4 (10)
``check-ir-share``                  the top's own cells 1.073% VDD, 1.045% VSS          PASS
==================================  ==================================================  ========

The layer fit, each level against its own values:

=====  ========================  ========================
Layer  ``ren_slice``, C used     ``ren_top``, C used
       against its own fit       against its own fit
=====  ========================  ========================
M2     +2.1% (0.2558, 0.2505)    +6.3% (0.1792, 0.1686)
M3     +0.6% (0.1874, 0.1862)    -8.3% (0.1459, 0.1591)
M4     +2.1% (0.1968, 0.1927)    -0.2% (0.2423, 0.2427)
M5     +2.8% (0.2083, 0.2026)    -3.0% (0.2030, 0.2092)
M6     not routed                -5.3% (0.1750, 0.1847)
M7     not routed                -2.3% (0.1704, 0.1745)
=====  ========================  ========================

R is within 0.1% on every layer. The slice now holds within 5% on every layer it routes. The
top misses on M2, M3 and M6: its layers-only fit of M3 read 0.1548, 0.1459 and 0.1591 fF/um on
routes 21, 22 and 23, and its M2 0.1829, 0.1792 and 0.1686, moving opposite ways as the top's
routing changed (overflow 4, 94 and 2 tracks). The two move opposite ways, which points to the
fit trading capacitance between them rather than to a change of either layer. This was the third
attempt at the row, and it stays in signoff/pending with these figures.

The top's stage margins hold, but its estimates now read far worse than the routed design:
placement by 74 ps and global route by 73 ps against the routed slack before the ECO. The global
route repair closed to -41.0 ps, not to its 10 ps margin, and routing then gained 73 ps, so the
repair on global routes sized for delay that the routes do not have. The layers-only C carries
each net's via share on every um of wire, which likely over-counts it on the top's long nets,
which have few vias for their length. A fit that gives each net its via share once (a fixed term
per net) was not tried.

Also seen on route 23:

- The sign-off's worst setup at the top (+38.5 ps, an input path to ``u_decode.dec_ready``) is
  27 ps better than the flow's final report (+11.3 ps) and the own check ``flat-timing`` (+11.25
  ps), whose worst paths run from ``u_broadcast.bc_src[155]`` into ``u_slice0``. Both figures
  meet the target, and the cause of the difference was not found.
- ``scan-shift`` had taken the top's netlist from the base run's final database, before the
  ECO. It now takes the ECO's, and every chain of ``top_eco23`` shifts with no error.
- ``make handoff`` built and read back every view of both levels of route 23.
