=================================
Piombino-REN Technology Set-up
=================================

Piombino-REN is built in the ASAP7 kit, with LVT and SLVT standard cells and the kit's
``fakeregfile_64x64`` as the checkpoint macro. The slice routes signals on M2 to M5 and the top
on M2 to M7, and M8 and M9 carry the top's supply grid only. Everything that synthesis, the
layout flow, the project's own checks and the hand-off take from the kit passes through one
set-up. It is written at build time from the installed kit and from two committed tables that
were measured on this block's routed layouts. No file of the kit is copied into the repository.

You build the set-up with ``make tech``. The rule (``flow/tech/tech.mk``) runs
``flow/tech/make_tech.py`` into ``build/tech.new`` and copies each file whose content changed
into ``build/tech``. Unchanged files keep their dates, so no stage runs again for them. The
Makefile includes ``build/tech/tech.mk``, so any make runs the rule first whenever the script or
one of the two tables is newer than that file. A changed ``layer_rc_<level>.tcl`` or
``stage_margins.tcl`` sends each level's layout back to its first database. Synthesis times with
the layer RC, so it runs again for a level whose ``tech.mk`` or ``layer_rc_<level>.tcl`` content
changed. New margins alone leave the netlists as they are.

The script reads the platform in ``$FLOW_HOME/platforms/asap7``, or the folder that
``PLATFORM_DIR`` names. It stops with ``make_tech: error:`` when a kit file is missing, when a
line of the kit's RC script is not understood, when a dont-use pattern matches no cell of the
SS libraries, or when a committed table is missing or incomplete. A layer RC table is
incomplete when it is not in kohm/um and fF/um, when one of M2 to M7 lacks a positive R, C,
wire length and net count over both levels, or when a level has no fit of its own. A margin table is incomplete when it is not in ps or does not hold
exactly the stages ``place``, ``cts`` and ``grt``.

Inputs
======

======================================================  ================================================
Kit file (under the platform folder)                    What the set-up takes from it
======================================================  ================================================
``setRC.tcl``                                           R and C of M1, via resistance of V1 to V8
``lef/asap7_tech_1x_201209.lef``                        pitch and width of each routing layer
``rcx_patterns.rules``                                  R and C of M8 and M9, which ``setRC.tcl`` lacks
``lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_``     the cell libraries, one file a group, Vt and
``{LVT,SLVT}_{SS,TT,FF}_nldm_*.lib*``                   corner
``lib/NLDM/fakeregfile_64x64.lib``                      the checkpoint macro's only view (typical)
``config.mk``                                           the platform's ``DONT_USE_CELLS``
``lef/asap7sc7p5t_28_{L,SL}_1x_220121a.lef``,           cell and macro LEF, checked for presence
``lef/fakeregfile_64x64.lef``
``gds/asap7sc7p5t_28_{L,SL}_220121a.gds``               cell GDS, checked for presence
======================================================  ================================================

Both committed tables are generated files. Each names the target that wrote it and the run it
was measured on.

================================  ==============================================  ==============================================
Committed table                   Contents                                        Written by
================================  ==============================================  ==============================================
``flow/tech/layer_rc_fit.json``   fitted R and C of M2 to M7 at each level and    ``make layer-rc-table RC_RUN=...``
                                  over both, with the wire length and number of   (``tests/targets/layer_rc_fit.py``), from the
                                  nets behind each layer, and the fitted run      last ``make check-layer-rc``
``flow/tech/stage_margins.json``  setup margin of each stage in ps, the guard,    ``make stage-margin-table MARGIN_RUN=...``
                                  both levels' stage, routed and sign-off         (``tests/targets/stage_margins.py``), from the
                                  slack, and the run that was measured            records of ``make check-stage-margins-<level>``
================================  ==============================================  ==============================================

Files written
=============

========================  ========================================================  =========================================
File in ``build/tech``    Contents                                                  Read by
========================  ========================================================  =========================================
``tech.mk``               every list below as make variables (``TECH_LEF``,         ``flow/flow.mk``, each level's
                          ``TECH_LIBS_SS``, ``TECH_DONT_USE``,                      ``config.mk``, the Makefile's CI gate,
                          ``TECH_LAYER_RC_<level>``, ``TECH_STAGE_MARGINS`` and     ``tests/checks.mk``, the hand-off,
                          the rest)                                                 the synthesis stamp
``layer_rc_<level>.tcl``  the level's ``set_layer_rc`` for M1 to M9 and V1 to V8,   the level's synthesis, every stage of its
                          and ``set_wire_rc`` for signal and clock wires            layout flow (``LAYER_PARASITICS_FILE``), the
                                                                                    placement report, the ECOs, the slice's
                                                                                    views, ``check-stage-margins-<level>``,
                                                                                    ``check-layer-rc`` (the values it
                                                                                    judges), the hand-off SPEF (via
                                                                                    resistance)
``layer_rc.json``         both levels' values, with the source of each layer        kept as a record, read by no script
``stage_margins.tcl``     the margins as ``::stage_margin_ps(STAGE)``               ``place_repair.tcl``, ``cts_post.tcl``,
                                                                                    ``grt_pre.tcl`` and ``grt_repair.tcl``
                                                                                    (``STAGE_MARGINS_TCL``)
``stage_margins.json``    the margins in ps, with the run they were measured on     ``check-stage-margins-<level>``
``liberty_SS.txt``,       each corner's cell libraries, LVT then SLVT               synthesis (SS), the early slice views
``liberty_TT.txt``,
``liberty_FF.txt``
``liberty_macros.txt``    the checkpoint macro's Liberty, read after the cells      synthesis, the early slice views
``lef.txt``               technology, cell and macro LEF                            synthesis
``dont_use.txt``          dont-use patterns, one a line, with the reason            synthesis
========================  ========================================================  =========================================

Layer stack
===========

=======  ==========  ========  ========  ============================  ==============================
Layer    Direction   Pitch     Width     Slice                         Top
=======  ==========  ========  ========  ============================  ==============================
M1       vertical    36 nm     18 nm     rails                         rails
M2       horizontal  45 nm     18 nm     rails, signals                rails, signals
M3       vertical    36 nm     18 nm     signals                       signals, south pins
M4       horizontal  48 nm     24 nm     signals, macro pins           signals, west pins
M5       vertical    48 nm     24 nm     signals, straps, area pins    signals, straps, south pins
M6       horizontal  64 nm     32 nm     not used                      trunk, mesh, west pins
M7       vertical    64 nm     32 nm     not used                      drops, mesh
M8       horizontal  80 nm     40 nm     not used                      supply only
M9       vertical    80 nm     40 nm     not used                      supply only, bump layer
=======  ==========  ========  ========  ============================  ==============================

Pitch and width are the technology LEF's. The cut layers V1 to V8 join each pair.

Layer R and C
=============

Each level takes its own values for M2 to M7, taken from its own routed nets
(``flow/tech/layer_rc_fit.json``), and the set-up writes one file for each,
``layer_rc_ren_slice.tcl`` and ``layer_rc_ren_top.tcl``. A layer that a level does not route (the
slice's M6 and M7) takes the fit over both levels' nets. Signal wires before routing take the
level's fitted layers weighted by its routed wire on each, and clock wires take the fitted M5,
where the tree's trunks run. M1 and the vias keep the kit's own values (``setRC.tcl``). The kit
gives M8 and M9 none, so their resistance is taken from the extraction rules at minimum width,
and their capacitance from the same rules for a wire over the layer below with one free track
each side. M8 and M9 carry only the supply grid, where the resistance is what counts.

The levels take separate values because their wiring differs. The slice is a dense block routed
on M2 to M5, while the top routes long band and column nets on M2 to M7 and has about six times
the slice's wire. A fit over both levels is ruled by the top, and on route 20 the slice's own nets
read 19% more capacitance on M2 than that fit and 23% less on M4.

The target is that R and C before routing match extraction to within 5% on M2 to M7 at each
level. ``make check-layer-rc`` measures this (``tests/targets/layer_rc_fit.py``, described in
*Own checks*, section Target scripts). It extracts each level's final DEF
(``build/<level>/final/<level>.def``) with the open extractor and the kit's rules that the
sign-off runs, with each cut layer given the set-up's via resistance and no merging of wire
segments, so that each RC segment lies on one layer or one cut. Clock nets are left out, because
they are routed with a non-default rule.

- **C** of a layer is the extractor's own capacitance (to ground and coupling) on that layer's
  segments, summed over the level's signal nets and divided by their routed length on the layer.
  The layers' values times their wire then give the level's total wire capacitance, and each
  net's capacitance by layer must add up to its total in the SPEF to within 0.1%, or the check
  fails. The extractor puts no capacitance on a cut, so nothing is left for the vias, which the
  estimates before routing also give none (``set_layer_rc`` takes only a via's resistance).
- **R** of each layer and each cut is fitted by least squares: the sum of each net's resistors
  over its wire length on each layer and its cut count on each cut layer.

The set-up's values of each level are judged against that level's own figures, on every layer
with 500 um of wire or more, and only where the standard error is under 1% of the value. The
figures go to ``build/checks/layer_rc/fit.json``, and ``make layer-rc-table`` then writes them
into the committed table. The table is written whether or not the check passed, because the
check judges the values that the measured run was made with.

The check also prints a least-squares fit of each net's total capacitance over its wire by layer
(column C regr below). It is not judged. Nearly every net routes on both M2 and M3 (56,834 and
57,563 of 58,321 fitted nets on route 23), and their pin access carries capacitance with no
routed length, so that fit shares capacitance between the two layers as the routing changes:
the top's M3 fitted 0.1548, 0.1459 and 0.1591 fF/um on routes 21, 22 and 23, and its rms
residual is 20 to 25% of the mean net capacitance. The measured values of routes 22 and 23
differ by 3.7% or less on every layer at both levels (runs/route24.rst).

The router's own extraction read 5 to 8% more capacitance than the sign-off's on the same
layout, so the check does not use it. On route 19 the nets of the check's extraction
(``build/checks/layer_rc/<level>.spef``) added up to each level's total wire capacitance exactly
as the sign-off reported it, 57.54 pF for the slice and 318.62 pF for the top.

Values in the set-up
--------------------

From route 28 on (commit ``66819a3``) each level takes its C measured by layer: the slice its
values of route 23 (C meas. of the slice's table in section Check on route 23; route 25 built
the same layout), the top its values of route 26 (``make layer-rc-table RC_LEVELS=...``). Route
28 holds both within 5% (section Check on route 28). Until then the slice took the least-squares
fit of each net's total C over its wire by layer on route 22 (``make layer-rc-table`` on both
levels' final DEFs, the top's after its timing ECO, commit ``b41407a``), made before the check
measured C by layer, and the top took the same fit for route 23 and its values measured on
route 23 for route 25. The tables below are route 22's fit. Route 22 was made with each level's
own fit of route 21, which still had via terms in the C fit. The miss is the value that route 22
used relative to the new fit. Nets count the fitted nets with wire on the layer. R is in ohm/um,
C in fF/um.

``ren_slice``:

=======  =======  =======  =======  =========  =======
Layer    R fit    C fit    C miss   Wire (um)  Nets
=======  =======  =======  =======  =========  =======
M2       29.72    0.2558   -16.0%   47,064     22,350
M3       31.27    0.1874   -14.0%   91,068     22,589
M4       18.01    0.1968   -12.8%   68,928     12,538
M5       18.97    0.2083   -15.8%   66,113     6,305
=======  =======  =======  =======  =========  =======

``ren_top``:

=======  =======  =======  =======  =========  =======
Layer    R fit    C fit    C miss   Wire (um)  Nets
=======  =======  =======  =======  =========  =======
M2       29.71    0.1792   -10.3%   178,808    35,790
M3       31.28    0.1459   -8.2%    197,590    36,237
M4       18.03    0.2423   -12.4%   258,219    24,877
M5       18.99    0.2030   -19.1%   207,399    18,116
M6       11.88    0.1750   -8.8%    388,532    13,549
M7       12.51    0.1704   -3.1%    365,517    10,267
=======  =======  =======  =======  =========  =======

R is within 0.1% of the values used on every layer at both levels. The fit rests on 22,838 nets
of the slice and 36,705 of the top, with an rms residual of 19.1% and 23.5% of the mean net
capacitance, and the standard error of each layer's C is at most 0.94% (the top's M3). The
misses are mostly the via capacitance that the old fit left out. The slice's M6 and M7 take the
fit over both levels (C 0.1739 and 0.1696 fF/um).

The other values that the set-up writes follow from each level's values (from route 28 on, the
measured ones of both levels) or from the rules:

==================  ================  ================  ========================================
Wire                Slice R, C        Top R, C          Source
==================  ================  ================  ========================================
signal, unrouted    24.43, 0.1991     18.68, 0.1923     level's values, weighted by its wire
clock, unrouted     18.97, 0.2063     18.99, 0.1953     level's M5
M8                  8.45, 0.1769      8.45, 0.1769      extraction rules
M9                  8.89, 0.1670      8.89, 0.1670      extraction rules
==================  ================  ================  ========================================

Check on route 23
-----------------

Route 23 (commit ``3213776``) was made with these values. ``make check-layer-rc`` on its final
DEFs, the top's after its timing ECO (commit ``d796fc1``, run on the release clone's layouts of
route 23, which are byte for byte those of the record run), gives (C in fF/um; miss is the value
used relative to the measured C; C regr is the regression of the same nets, not judged):

``ren_slice`` (21,559 nets):

=======  =======  ========  ========  =======  =======  =========  =======
Layer    R fit    C meas.   C used    Miss     C regr   Wire (um)  Nets
=======  =======  ========  ========  =======  =======  =========  =======
M2       29.73    0.2049    0.2558    +24.8%   0.2505   41,623     21,113
M3       31.27    0.1798    0.1874    +4.2%    0.1862   81,281     21,344
M4       18.00    0.2122    0.1968    -7.3%    0.1927   66,631     11,875
M5       18.97    0.2063    0.2083    +1.0%    0.2026   63,973     5,985
=======  =======  ========  ========  =======  =======  =========  =======

``ren_top`` (36,762 nets):

=======  =======  ========  ========  =======  =======  =========  =======
Layer    R fit    C meas.   C used    Miss     C regr   Wire (um)  Nets
=======  =======  ========  ========  =======  =======  =========  =======
M2       29.71    0.1794    0.1792    -0.1%    0.1686   180,870    35,721
M3       31.28    0.1659    0.1459    -12.1%   0.1591   189,312    36,219
M4       18.03    0.2177    0.2423    +11.3%   0.2427   273,643    25,286
M5       18.99    0.1975    0.2030    +2.8%    0.2092   203,611    18,384
M6       11.87    0.1979    0.1750    -11.6%   0.1847   378,845    13,725
M7       12.51    0.1916    0.1704    -11.1%   0.1745   374,903    10,779
=======  =======  ========  ========  =======  =======  =========  =======

R is within 0.1% of the values used on every layer at both levels, and the standard error of
each measured C is at most 0.31% (the slice's M5). The check fails on the slice's M2 and M4 and
on the top's M3, M4, M6 and M7 (``signoff/pending``, row ``layer_rc``). The regression put the
capacitance of pin access, which has no routed length, on M2 and M3: on the slice's M2 it reads
22% above the measured value.

Route 24: the measured values in the set-up
-------------------------------------------

Commit ``65c3568`` took these measured values into the table (slice signal wires 24.43 ohm/um and
0.1991 fF/um, top 18.29 and 0.1939), and route 24 rebuilt both levels from a clean clone. The
slice, synthesized anew on them, came out 27,832 cells against route 23's 27,981, placed with 16%
more wire and reached global route with 9,147 tracks of overflow in the last round logged,
against 150 on route 23; the run was stopped there. Route 23's netlist placed on the same values routed globally
with 135 tracks over. The table went back to route 22's fit (commit ``bfe4fc9``);
runs/route24.rst has the runs and what they showed.

Timed on route 23's own databases of placement, CTS and global route, the measured values move
the slice's worst slack by +5.4, +1.2 and +0.8 ps and the top's by -21.1, -3.9 and -22.1 ps. The
top's estimates before routing, already 74 to 80 ps below its sign-off slack at placement and
global route, would read lower still, so layer C is not what makes them pessimistic.

Route 25: the top on its measured values
----------------------------------------

Commit ``bde4bb3`` gives the top its values measured on route 23 and leaves the slice's file byte
for byte as it was, so route 25 rebuilt the top alone (the slice's netlist, floorplan and DEF came
out those of route 23). ``make check-layer-rc`` on route 25 (C in fF/um):

=====  ========  ========  =======  =========
Layer  Top used  Top       Top      Top wire
                 measured  miss     (um)
=====  ========  ========  =======  =========
M2     0.1794    0.1972    -9.0%    226,268
M3     0.1659    0.1720    -3.5%    228,976
M4     0.2177    0.2140    +1.7%    270,293
M5     0.1975    0.1938    +1.9%    210,836
M6     0.1979    0.1864    +6.2%    345,000
M7     0.1916    0.1817    +5.4%    350,867
=====  ========  ========  =======  =========

The slice reads as on route 23. The top's wire moved onto M2 and M3 (+25% and +21%) and off M6
and M7 (-9% and -6%), and each layer's C per um moved the same way as its wire, as a wire's
coupling grows with how full its layer is. The check fails on the slice's M2 and M4 and the
top's M2, M6 and M7 (``signoff/pending``, row ``layer_rc``). A value per layer that follows
how full the layer is (``set_layer_rc -crowding``, a lone and a crowded wire's capacitance) was
not tried. runs/route25.rst has the run. Route 26 took the top's values measured on route 25;
it missed the top's M2 by +5.5% and failed flat timing on hold, so the table went back to route
25's values. An experiment on 4 threads with route 26's values (route 27, not signed off) read
the top within 1.9% on every layer (runs/route26.rst).

Route 28: both levels on measured values
----------------------------------------

Route 24's slice had stopped at global route because its netlist, synthesized anew on the
measured values, placed the register array in another arrangement. The scan stitching's first
placement now starts each field of the array at its centre in route 23's placement (commit
``91440b9``), and the same netlist places as route 23's did (runs/route28.rst). Commit
``66819a3`` gives the slice its values measured on route 23 and the top its values measured on
route 26, and route 28 rebuilt both levels. ``make check-layer-rc`` on route 28 (C in fF/um):

=====  ========  ========  =======  ========  ========  =======
Layer  Slice     Slice     Slice    Top       Top       Top
       used      measured  miss     used      measured  miss
=====  ========  ========  =======  ========  ========  =======
M2     0.2049    0.2051    -0.1%    0.1869    0.1786    +4.6%
M3     0.1798    0.1800    -0.1%    0.1680    0.1657    +1.4%
M4     0.2122    0.2134    -0.6%    0.2181    0.2182    -0.1%
M5     0.2063    0.2054    +0.4%    0.1953    0.1963    -0.5%
M6     none      none               0.1929    0.1971    -2.1%
M7     none      none               0.1863    0.1898    -1.9%
=====  ========  ========  =======  ========  ========  =======

R is within 0.1% of the values used on every layer at both levels. The check passes: every
layer of both levels is within 5%. The slice's measurement rests on 22,415 nets, the top's on
36,576. The top's M2 is nearest the bar. Its M2 wire fell from 190,448 um to 179,428 um with the
new slice, and its C per um fell with it, as in route 25.

Earlier fits
------------

Routes 16 to 23 were made with least-squares fits of each net's total capacitance. The kit's values missed
the fit on route 15 by up to +55.6% in R (M2) and +20.0% in C (M2), and routes 16 to 19 took that
fit. On route 19 C missed by -11.6% on M2 and -11.7% on M7, since route 15's top was routed with
1,508 tracks of overflow against 171. Route 20 took the fit of routes 18 and 19 over both levels.
Over both levels it missed only M2 (+7.9%), but the slice's own nets read -19.0% on M2, -14.0% on
M3 and +23.1% on M4, so each level took its own fit of route 21 (the layout of route 20). That
fit still had a C term for each via layer, which traded capacitance with M2 and M3 (V1 fitted at
-0.019 fF a cut). Route 23 took each level's layers-only fit of route 22. Judged by that same
regression, route 23 held at the slice (within 2.8%) and missed at the top by +6.3% on M2, -8.3%
on M3 and -5.3% on M6, as its M2 and M3 moved opposite ways from route to route. The records are in
runs/route16.rst, runs/route20.rst and runs/route24.rst.

Libraries and dont-use cells
============================

Synthesis and the flow use LVT and SLVT cells; RVT is not used. Each corner's list holds the five
LVT groups, then the five SLVT groups, and the checkpoint macro's view is read after the cells
at every corner, because it is the only view the kit has. The SS list is the one that synthesis
reads and that the flow repairs setup against. The flow repairs hold against FF.

The dont-use list is the platform's own (``*x1p*_ASAP7*``, ``*xp*_ASAP7*``, ``SDF*``,
``ICG*``) with three flops added, because the scan swap needs a scan twin for every flop:

===========================  ===================================================
Pattern                      Reason
===========================  ===================================================
``DFFHQx4_ASAP7_75t_*``      Q output, and the kit has no scan flop with Q
``DFFLQx4_ASAP7_75t_*``      Q output, and the kit has no scan flop with Q
``DFFASRHQNx1_ASAP7_75t_*``  asynchronous set and reset, which no scan flop has
===========================  ===================================================

Synthesis takes the whole list. The layout flow takes it without ``SDF*``
(``FLOW_DONT_USE`` in ``flow/flow.mk``), so that repair can still size the scan flops that the
scan swap put in. The clock gates are instantiated in the RTL and are kept.

Stage margins
=============

At placement, clock tree synthesis and global routing, the setup slack that the flow reads on
``core_clk`` may be more optimistic than the extracted sign-off slack of the same layout by no
more than that stage's margin. Each stage's repair closes to its margin at SS:

====================  ==========================================================================
Stage                 Repair
====================  ==========================================================================
placement             ``flow/scripts/place_repair.tcl`` repairs setup to the margin when the
                      placed slack falls short of it
CTS                   ``flow/scripts/cts_post.tcl`` sets ``SETUP_SLACK_MARGIN`` to the margin
                      before its setup and hold repair on the built tree
global route, slice   the flow's own repair, with ``SETUP_SLACK_MARGIN`` set by
                      ``flow/scripts/grt_pre.tcl``
global route, top     ``flow/scripts/grt_repair.tcl`` repairs setup alone on the global routes
                      and routes the changed nets again, in place of the flow's repair
====================  ==========================================================================

``make check-stage-margins-<level>`` measures the optimism (``tests/targets/stage_wns.tcl`` and
``stage_margins.py``). It times ``3_place``, ``4_cts`` and ``5_1_grt`` of the level's base run at
SS, with the SDC that the flow wrote beside each database and the set-up's layer RC, and with the
tree propagated and its wires estimated on M5 from CTS on. The figures timed again must match
the flow's own log at placement and CTS to within 0.1 ps. The worst path that ``core_clk``
captures at each stage is then compared with ``setup_slack_ns`` of the level's sign-off report,
and a stage's optimism is its slack less the sign-off slack. The check also prints each stage
against the routed slack before any ECO (``slow setup`` in the base run's ``6_corners.rpt``),
and writes the level's record to ``build/checks/stages/<level>.json``. ``make
stage-margin-table`` derives each stage's margin from both records as the worst optimism over
the levels, never below zero, plus a guard of 10 ps (``STAGE_GUARD_PS``), rounded to whole ps.

Note that the sign-off figure is the worst of all clocks, modes and corners. At the top, the
sign-off reads the layout after the timing ECO, while the stages are those of the base run, so
the ECO's gain is part of the top's optimism.

Derived margins
---------------

The set-up takes these margins, derived on the slice of run ``route18`` (commit ``3a9aad9``)
and the top of run ``top_route19`` (commit ``f490158``), whose records are kept in
``flow/tech/stage_margins.json``. Those runs were made with margins of 10, 18 and 10 ps derived
on route 15, and with the layer values fitted on route 15. Slack is at SS, in ps.

========================  =========  =========  ========
Slack                     Slice      Top        Margin
========================  =========  =========  ========
placement                 65.9       39.1       44 ps
CTS                       28.9       18.0       21 ps
global route              25.6       -4.85      10 ps
routed, before any ECO    15.1       -13.9
sign-off                  32.4       6.6
========================  =========  =========  ========

The placement margin comes from the slice, which read 33.5 ps more optimistic than its
sign-off, and the CTS margin from the top (11.4 ps). Global route read worse than the sign-off
at both levels, so its margin is the guard alone.

Check on route 23
-----------------

Route 23 (commit ``3213776``) was made with these margins and each level's layers-only layer fit
of route 22. Its records are timed against the whole sign-offs of the same clone
(``build/signoff_slice``, SIGNOFF PASS, and ``build/signoff_top``, setup met). Slack is at SS, in
ps, and optimism is the stage's slack less the sign-off slack.

========================  =========  =========  =========  =========  ========
Stage                     Slice      Slice      Top        Top        Margin
                          slack      optimism   slack      optimism
========================  =========  =========  =========  =========  ========
placement                 98.0       +40.4      -41.7      -80.1      44 ps
CTS                       43.9       -13.6      25.8       -12.7      21 ps
global route              24.1       -33.5      -41.0      -79.4      10 ps
routed, before any ECO    54.0                  32.3
sign-off                  57.6                  38.5
========================  =========  =========  =========  =========  ========

Every stage holds its margin at both levels, so ``check-stage-margins-ren_slice`` and
``check-stage-margins-ren_top`` pass. The slice's placement is within 3.6 ps of its margin. The
top's placement and global route now read about 75 ps worse than its routed slack, since the
layers-only capacitance counts each net's via share on every um of its wire. The top's ECO
then cost 21 ps of setup to repair hold and slew, and its sign-off reads 6.2 ps better than the
routed slack before the ECO, so the ECO hides no optimism of a stage. Derived again from route
23 by the rule above, the margins would be 50 ps at placement (the slice's 40.4 ps and the
guard) and the guard alone, 10 ps, at CTS and global route. They are not taken into the set-up,
because a new table changes both layouts again, and the margins in force hold on route 23.

Check on route 25
-----------------

Route 25 (commit ``bde4bb3``) rebuilt the top on its measured layer values with the same
margins; the slice is route 23's layout, so its row is as above. The top's sign-off gave setup
+40.6 ps (SIGNOFF OPEN on the IR drop's 'tool:' row alone).

========================  =========  =========  ========
Stage                     Top        Top        Margin
                          slack      optimism
========================  =========  =========  ========
placement                 -23.5      -64.1      44 ps
CTS                       29.0       -11.6      21 ps
global route              -48.1      -88.7      10 ps
routed, before any ECO    28.8
sign-off                  40.6
========================  =========  =========  ========

Both checks pass. The top's ECO moved its setup by +0.4 ps. Its global route still reads 77 ps
below the routed slack; runs/route24.rst, section on the top's estimates, gives the causes read
on route 23 (the clock trunk's estimated capacitance, and global routes 11.7% longer than the
detailed routes).

Check on route 28
-----------------

Route 28 (commit ``66819a3``) rebuilt both levels on their measured layer values with the same
margins. The slice's sign-off gave setup +55.5 ps (SIGNOFF PASS), the top's +21.7 ps (SIGNOFF
OPEN on the IR drop's 'tool:' row alone).

========================  =========  =========  =========  =========  ========
Stage                     Slice      Slice      Top        Top        Margin
                          slack      optimism   slack      optimism
========================  =========  =========  =========  =========  ========
placement                 95.0       +39.4      7.2        -14.6      44 ps
CTS                       33.1       -22.4      32.5       +10.8      21 ps
global route              31.2       -24.3      -31.0      -52.7      10 ps
routed, before any ECO    52.5                  8.0
sign-off                  55.5                  21.7
========================  =========  =========  =========  =========  ========

Both checks pass. The slice's placement is within 4.6 ps of its margin, the top's CTS within
10.2 ps. The top's ECO moved its setup by -2.8 ps while it repaired hold at the input ports
against the whole unit's mean arrival (doc/constraints.rst), and its sign-off reads 13.7 ps
better than the routed slack before the ECO, so the ECO hides no optimism of a stage. The top's
global route reads 39.0 ps below its routed slack (77 ps on route 25).

Fitting again
=============

A change of layer stack, cell library, Vt mix or floorplan changes both the wire values and the
stage margins, so you fit them again on layouts made with the change:

1. Run ``make tech`` and look at the lines that ``make_tech.py`` prints (the number of layers
   from the rules and from the fit with its run, the margins, and the number of dont-use
   patterns).
2. Route both levels with the top's ECO (``make route``) and run their whole sign-off
   (``make -k signoff``).
3. Run ``make check-layer-rc``, ``make check-stage-margins-ren_slice`` and
   ``make check-stage-margins-ren_top`` on these layouts, before either table changes. A new
   table rebuilds the set-up at the next make, and stages timed again with other layer values
   no longer match the flow's logs.
4. Write both tables, naming the run as the committed tables do, for example
   ``make layer-rc-table RC_RUN="route 19 (slice at 3a9aad9, top at f490158 after its ECO)"`` and
   ``make stage-margin-table MARGIN_RUN="..."`` with the same name. Check the lines that each
   prints, and commit both tables with the run. ``RC_LEVELS=ren_top`` (or ``ren_slice``) takes
   only that level's values from the new fit and leaves the other level's, and so its layout,
   as they were.
5. Route both levels again. The new ``layer_rc_<level>.tcl`` and ``stage_margins.tcl`` send each
   level back to its synthesis, since synthesis reads the level's values too, and a new netlist
   can place quite differently (runs/route24.rst). Judge the new layout at global route before
   routing it. Repeat from step 2 until ``check-layer-rc`` passes on every layer and each
   stage's optimism stays within its margin.
6. Enter the values in the tables above, naming the run.

Record each fit and derivation as a run in ``runs/``.
