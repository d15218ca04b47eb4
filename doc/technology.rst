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
one of the two tables is newer than that file. A changed ``layer_rc.tcl`` or ``stage_margins.tcl`` sends each level's
layout back to its first database. Synthesis times with the layer RC, so it runs again for a
level whose ``tech.mk`` or ``layer_rc.tcl`` content changed. New margins alone leave the
netlists as they are.

The script reads the platform in ``$FLOW_HOME/platforms/asap7``, or the folder that
``PLATFORM_DIR`` names. It stops with ``make_tech: error:`` when a kit file is missing, when a
line of the kit's RC script is not understood, when a dont-use pattern matches no cell of the
SS libraries, or when a committed table is missing or incomplete. A layer RC table is
incomplete when it is not in kohm/um and fF/um, or when one of M2 to M7 lacks a positive R, C,
wire length and net count. A margin table is incomplete when it is not in ps or does not hold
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
``flow/tech/layer_rc_fit.json``   fitted R and C of M2 to M7, with the wire       ``make layer-rc-table RC_RUN=...``
                                  length and number of nets behind each layer,    (``tests/targets/layer_rc_fit.py``), from the
                                  and the run that was fitted                     last ``make check-layer-rc``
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
                          ``TECH_LIBS_SS``, ``TECH_DONT_USE``, ``TECH_LAYER_RC``,   ``config.mk``, the Makefile's CI gate,
                          ``TECH_STAGE_MARGINS`` and the rest)                      ``tests/checks.mk``, the hand-off,
                                                                                    the synthesis stamp
``layer_rc.tcl``          ``set_layer_rc`` for M1 to M9 and V1 to V8,               synthesis, every stage of the layout
                          ``set_wire_rc`` for signal and clock wires                flow (``LAYER_PARASITICS_FILE``), the
                                                                                    placement report, the ECOs, the slice's
                                                                                    views, ``check-stage-margins-<level>``,
                                                                                    ``check-layer-rc`` (the values it
                                                                                    judges), the hand-off SPEF (via
                                                                                    resistance)
``layer_rc.json``         the same values, with the source of each layer            kept as a record, read by no script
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

M2 to M7 take the values fitted on this block's routed nets (``flow/tech/layer_rc_fit.json``).
Signal wires before routing take the fitted M2 to M7 weighted by the routed wire on each layer,
and clock wires take the fitted M5, where the tree's trunks run. M1 and the vias keep the kit's
own values (``setRC.tcl``). The kit gives M8 and M9 none, so their resistance is taken from the
extraction rules at minimum width, and their capacitance from the same rules for a wire over
the layer below with one free track each side. On M2 to M7 the rules' resistance lies within
0.1% of the fit on route 15, while their capacitance is up to 28% off (M7). M8 and M9 carry only
the supply grid, where the resistance is what counts. The grid and final-report scripts no
longer set M8 and M9 themselves.

The target is that R and C before routing match extraction to within 5% on M2 to M7.
``make check-layer-rc`` measures this (``tests/targets/layer_rc_fit.py``, described in *Own
checks*, section Target scripts). It extracts each level's final DEF
(``build/<level>/final/<level>.def``) with the open extractor and the kit's rules that the
sign-off runs, pairs every routed signal net of both levels with its extraction, and fits the
unit R and C of each layer and each via by least squares over the wire length and via count of
every net. Clock nets are left out, because they are routed with a non-default rule. A layer is
judged only with 500 um of wire or more and a standard error under 1% of its value. The fit goes
to ``build/checks/layer_rc/fit.json`` and is printed as ``set_layer_rc`` lines, and
``make layer-rc-table`` then copies it into the committed table. The table is written whether
or not the check passed, because the check judges the values that the fitted run was made with.

The router's own extraction read 5 to 8% more capacitance than the sign-off's on the same
layout, so the fit no longer uses it. On route 19 the nets of the check's extraction
(``build/checks/layer_rc/<level>.spef``) add up to each level's total wire capacitance exactly
as the sign-off reports it, 57.54 pF for the slice and 318.62 pF for the top.
Note that the check extracts without via resistance, so the via values that it prints (about
1 ohm a cut) are not used. The set-up keeps the kit's, which the sign-off and the hand-off also
set.

Fitted values
-------------

The set-up takes these values from the fit on route 15 (the slice of run ``route4`` and the top
after its timing ECO, ``top_eco15``, commit ``145a8f4``). That run was made with the kit's values.
The miss is the kit's value relative to the fit, as ``check-layer-rc`` printed it
(``build/checks/layer_rc_run15/make.log``). Wire and nets count the fitted nets' wire on each
layer and the nets that have some. R is in ohm/um, C in fF/um.

=======  ======  ======  =======  ======  ======  =======  ==========  ======
Layer    R kit   R fit   Miss     C kit   C fit   Miss     Wire (um)   Nets
=======  ======  ======  =======  ======  ======  =======  ==========  ======
M2       46.23   29.71   +55.6%   0.1845  0.1538  +20.0%   224,026     59,479
M3       36.33   31.28   +16.1%   0.1540  0.1364  +12.8%   285,256     60,304
M4       20.31   18.03   +12.7%   0.1894  0.2069  -8.5%    333,644     37,422
M5       19.30   18.99   +1.7%    0.1716  0.1704  +0.7%    265,831     24,952
M6       11.86   11.87   -0.1%    0.1761  0.1517  +16.1%   378,631     14,794
M7       12.53   12.51   +0.2%    0.1470  0.1416  +3.8%    424,865     12,605
=======  ======  ======  =======  ======  ======  =======  ==========  ======

The fit covers 60,981 nets (22,162 of the slice, 38,819 of the top). Its rms residual is 20.3% of
the mean net capacitance and 0.1% of the mean net resistance, while the standard error of each
layer's value is at most 0.65% (C of M3). The kit's values missed the 5% target on M2, M3, M4 and
M6, so the check failed on route 15.

Check on route 19
-----------------

Routes 16 to 19 were made with these values. The check on the final layouts reads the slice of
run ``route18`` (layout inputs at commit ``3a9aad9``) and the top after its timing ECO,
``top_eco19`` (commit ``f490158``). The figures are from ``build/checks/own_run19.log`` and
``build/checks/layer_rc/fit.json``. The miss is now the value used relative to the new fit, and
wire and nets are counted as above.

=======  ======  ======  =======  ======  ======  =======  ==========  ======
Layer    R used  R fit   Miss     C used  C fit   Miss     Wire (um)   Nets
=======  ======  ======  =======  ======  ======  =======  ==========  ======
M2       29.71   29.71   +0.0%    0.1538  0.1740  -11.6%   244,145     59,001
M3       31.28   31.28   -0.0%    0.1364  0.1386  -1.5%    303,545     59,398
M4       18.03   18.03   +0.0%    0.2069  0.2112  -2.0%    344,023     38,139
M5       18.99   18.99   -0.0%    0.1704  0.1676  +1.7%    285,893     24,681
M6       11.87   11.88   -0.0%    0.1517  0.1585  -4.3%    375,105     13,656
M7       12.51   12.51   -0.0%    0.1416  0.1603  -11.7%   356,048     10,454
=======  ======  ======  =======  ======  ======  =======  ==========  ======

The fit covers 60,166 nets (21,605 of the slice, 38,561 of the top). R is within 0.1% on every
layer. C misses the 5% target on M2 and M7, so the check failed on route 19. The rms residual is
22.1% of the mean net capacitance and the standard error of each layer's value at most 0.66% (C
of M3), so the misses are shifts of the fit itself. The capacitance per um follows the routing
density, and route 15's top, on which the values used were fitted, was routed with 1,508 tracks
of global-route overflow against 171 on route 19. On route 18 the same check read -13.4% on M2
and -13.1% on M7 (``build/checks/layer_rc_run18.log``).

The fit of route 19 is not yet taken into the set-up, and ``flow/tech/layer_rc_fit.json`` still
holds route 15's (``signoff/pending``, row ``layer_rc``). A new table changes ``layer_rc.tcl``,
which synthesizes both levels again and sends each layout back to its first database. Both
layouts and both whole sign-offs would then have to be made again before the figures here and
in the *Piombino-REN Integration Guide* describe them.

The other values that the set-up writes follow from the fit or from the rules:

==================  ==============  ==============  ========================================
Wire                R (ohm/um)      C (fF/um)       Source
==================  ==============  ==============  ========================================
signal, unrouted    19.06           0.1597          fit, weighted by wire (kit 32.32, 0.1733)
clock, unrouted     18.99           0.1704          fit of M5 (kit 51.40, 0.1445)
M8                  8.45            0.1769          extraction rules
M9                  8.89            0.1670          extraction rules
==================  ==============  ==============  ========================================

Note that both levels take the same signal value, weighted mostly by the top's M6 and M7. The
slice's own route-15 wire on M2 to M5 (from its sign-off) weights the same fit to 24.30 ohm/um
and 0.1665 fF/um.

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

The set-up takes these margins, derived on route 15. ``flow/tech/stage_margins.json`` keeps
both levels' records of that run, which were timed against the slice's sign-off of run ``route4``
and the top's second sign-off of route 15 (``build/signoff_top2``). Slack is at SS, in ps.

========================  =========  =========  ========
Slack                     Slice      Top        Margin
========================  =========  =========  ========
placement                 -2.0       -184.0     10 ps
CTS                       32.7       21.6       18 ps
global route              24.5       -163.9     10 ps
routed, before any ECO    31.5       -103.3
sign-off                  41.8       13.8
========================  =========  =========  ========

==============  ===========  ===========  ===========  ===========
Optimism        Slice, vs    Top, vs      Slice, vs    Top, vs
                sign-off     sign-off     routed       routed
==============  ===========  ===========  ===========  ===========
placement       -43.8        -197.7       -33.5        -80.7
CTS             -9.1         +7.8         +1.2         +124.9
global route    -17.3        -177.7       -7.0         -60.6
==============  ===========  ===========  ===========  ===========

Only the top's CTS stage reads better than its sign-off, by 7.8 ps, which gives 18 ps with the
guard. The other two margins are the guard alone. Note the following about these figures.

- Route 15 was made before the repairs closed to these margins. Placement was repaired to zero
  slack, and the top was not repaired between its clock tree and its routed ECO. The stages
  were timed with the kit's layer values, which the set-up held then.
- Against its routed slack before the ECO, the top's CTS stage reads 124.9 ps better. The ECO
  recovered that difference, so the 18 ps margin holds only with the ECO behind it.

Stages of route 18 and 19
-------------------------

The slice of run ``route18`` (commit ``3a9aad9``) and the top of run ``top_route19`` (commit
``f490158``) were made with these margins and the fitted layer values. Their records
(``build/checks/stages/ren_slice.json`` and ``ren_top.json``) are timed against the whole
sign-offs ``build/signoff_slice`` (SIGNOFF PASS) and ``build/signoff_top`` (SIGNOFF FAIL on DRC,
with setup met). Slack is at SS, in ps.

========================  =========  =========  ==========  ==========
Slack                     Slice      Top        Margin in   Derived
                          route 18   route 19   force       again
========================  =========  =========  ==========  ==========
placement                 65.9       39.1       10 ps       44 ps
CTS                       28.9       18.0       18 ps       21 ps
global route              25.6       -4.85      10 ps       10 ps
routed, before any ECO    15.1       -13.9
sign-off                  32.4       6.6
========================  =========  =========  ==========  ==========

==============  ===========  ===========  ===========  ===========
Optimism        Slice, vs    Top, vs      Slice, vs    Top, vs
                sign-off     sign-off     routed       routed
==============  ===========  ===========  ===========  ===========
placement       +33.5        +32.5        +50.8        +53.0
CTS             -3.6         +11.4        +13.8        +31.9
global route    -6.9         -11.4        +10.5        +9.1
==============  ===========  ===========  ===========  ===========

Placement reads better than the sign-off at both levels, by 33.5 ps (slice) and 32.5 ps (top),
beyond its 10 ps margin. The top's CTS stage reads 11.4 ps better, within its 18 ps, and global
route reads worse than the sign-off at both levels. On route 15, timed with the kit's layer
values, placement read worse than the sign-off at both levels. For the slice, the fitted signal
wire (19.06 ohm/um, weighted mostly by the top's M6 and M7) is also lower than its own M2 to M5
wire gives (about 24.3 ohm/um, see Fitted values), which likely adds to its optimism.

The last column applies the rule above to both records (placement from the slice, CTS from the
top, global route the guard alone). These margins are not yet taken into the set-up, and
``flow/tech/stage_margins.json`` still holds route 15's (``signoff/pending``, row
``stage_margins``). New margins change ``stage_margins.tcl``, which sends both levels back to
their first database, so both layouts would be made and signed off again. The margins of route
15 stay in force until then.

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
   prints, and commit both tables with the run.
5. Route both levels again. The new ``layer_rc.tcl`` and ``stage_margins.tcl`` send each level
   back to its first database. Repeat from step 2 until ``check-layer-rc`` passes on every
   layer and each stage's optimism stays within its margin.
6. Enter the values in the tables above, naming the run.

Record each fit and derivation as a run in ``runs/``.
