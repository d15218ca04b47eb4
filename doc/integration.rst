================================
Piombino-REN Integration Guide
================================

``ren_top`` is the rename unit as one hard block in the ASAP7 kit, 586.656 x 160.11 um on route
15. It holds the rename pipeline, the map tables, the allocation and recovery logic, the
register port, and eight copies of the hardened partition ``ren_slice``, each with two
``fakeregfile_64x64`` checkpoint macros. The block routes signals on M2 to M7, carries its
supply grid up to M9, and has two clocks (``core_clk`` at 937 ps and ``reg_clk`` at 4.0 ns), two
asynchronous resets and eight scan chains. Behaviour and ports are given in the *Piombino-REN
Rename Unit Plan* and the *Piombino-REN Interface Specification*. This guide gives what you need
to place the block in a parent, connect it, time it and feed it.

The measured figures in this guide come from route 15, the layouts of run ``route4`` (slice) and
run ``top_eco15`` (top, the timing ECO on run 15), made at commit ``145a8f4``, and each section
names route 15 where its figures come from it. The slice's whole sign-off
(``build/signoff_slice``) gives SIGNOFF PASS, and the top's second whole sign-off
(``build/signoff_top2``) gives SIGNOFF OPEN, with every check passing but static IR drop. Both
runs are recorded in *Top timing closure on the routed wires*, section Whole sign-off. Each
figure below names the report it comes from. Figures marked *estimate* rest on the checkpoint
macro, whose only view in the kit is typical.

Route 16 is being made now with a new power grid, a wider allocation column, scan chains that
end next to their ports, the fitted wire values and the stage margins of the *Piombino-REN
Technology Set-up*. Its figures will replace every figure of route 15. The grid and the
column below are already given as route 16 builds them.

Hand-off views
==============

You build the views with ``make handoff``. Each level's views go to ``build/handoff/<level>``,
written from the level's final database: the top's is its timing ECO's
(``build/ren_top/pnr/results/asap7/ren_top/eco/6_final.odb``) and the slice's is
``build/ren_slice/pnr/results/asap7/ren_slice/base/6_final.odb``. The build never starts a
layout run. Set ``PNR_THREADS`` and ``CHECK_THREADS`` to your share of the machine. The sessions
of one level are independent where their inputs allow, so ``make -j`` runs them side by side.

==============================  ================================================  ==============================================
File                            Written by                                        Read back by the build
==============================  ================================================  ==============================================
``<level>.gds``                 the flow's GDS, copied: the slice's from its      opened with KLayout: one top cell, named as
                                abstract, the top's from the ECO variant          the level, with the LEF's outline, and the
                                                                                  expected cells under it
``<level>.lef``                 slice: the abstract, copied; top:                 loaded with the top's netlist, every pin the
                                ``flow/scripts/handoff_lef.tcl``                  same as in each Liberty view
``<level>_{SS,TT,FF}.lib``      slice: the abstract's slow, typical and fast      loaded with the top's netlist, one corner a
                                views, copied; top:                               session
                                ``flow/scripts/handoff_liberty.tcl``, one
                                session a corner
``<level>.v``                   ``flow/scripts/handoff_netlist.tcl``              linked with the kit's views and the slice's
                                                                                  hand-off views, every instance with a
                                                                                  Liberty view
``<level>_{SS,TT,FF}.spef``     ``flow/scripts/handoff_spef.tcl``, with the       read with the level's netlist, every driver
                                sign-off's open extractor                         that has a load annotated
``<level>.{func,shift}.sdc``    ``flow/scripts/handoff_sdc.tcl``                  read with the level's netlist, no name that
                                                                                  matches nothing
==============================  ================================================  ==============================================

The build also holds the slice's GDS, LEF and Liberty views, and the top's GDS, to the files
that the sign-off runs read (``flow/scripts/handoff_check_signed.py``, against the checksums in
each ``report.json``). Name the runs of record with ``HANDOFF_SIGNOFF_ren_slice`` and
``HANDOFF_SIGNOFF_ren_top``; by default they are ``build/signoff_slice`` and
``build/signoff_top``. ``make handoff-bad`` feeds each read-back a doctored view (an SDC with an
unknown port, a SPEF without one net, a LEF without one pin, a GDS with another top cell, a LEF
that differs from the signed one) and fails unless every read-back fails.

Note the following about the views.

- The slice's LEF, Liberty and GDS are the views that the top was routed and signed off with.
  Their Liberty libraries keep the names ``ren_slice_slow``, ``ren_slice_typical`` and
  ``ren_slice_fast``.
- The top's Liberty views are written one corner a session, because with several corners
  loaded the fast view takes the slow corner's clock-to-output and hides hold misses in the
  parent. They are timed on that corner's SPEF with the functional constraints, without the
  input drivers, whose delay the model would otherwise count into every arc, and with no clock
  source latency.
- The SPEF files are extracted from each level's signed-off DEF
  (``build/<level>/final/<level>.def``) by the sign-off's open extractor with the kit's rules,
  and with the kit's via resistance set as the sign-off sets it. The rules hold one model, so
  the SS, TT and FF files are the same extraction, as in the sign-off. The same extraction of
  route 15's DEFs (``check-layer-rc``) gave each level's total wire capacitance exactly as the
  sign-off's SPEF, 58.03 pF for the slice and 326.61 pF for the top. The hand-off has not yet
  been built with this extraction. The hand-off built on route 15 took its SPEF from the
  router's own extractor, which read 5 to 8% more capacitance than the sign-off's.
- The SDC files are the committed constraints as read on the built tree, written out whole, so
  they need no helper script. Each port budget counts from a reference register, the one
  nearest the mean clock arrival at SS on the hand-off SPEF. In route 15's hand-off, on the
  router's extraction, these were ``u_broadcast.bc_new_mark[3]`` for ``core_clk`` and
  ``u_regport.reg_rdata[7]`` for ``reg_clk``, while the sign-off picked others on its own
  extraction (for ``core_clk`` at SS, ``u_spec_map.g_entry[28].value[5]``). Because the SDC
  names these registers, it serves to time the block from its netlist, not from its Liberty
  view. The written reason for each timing exception is in the committed constraints,
  described in *Constraints and technology set-up*.
- The netlists leave out taps, fill and decap cells.
- The top's database has no supply pins, since its grid is fed from bumps. The top's LEF marks
  its M9 straps as the pins ``VDD`` and ``VSS`` (see Supply).
- The checkpoint macro ``fakeregfile_64x64`` is an empty cell in both GDS files, because the
  kit ships no layout for it. You must merge a real macro's layout in its place.

Outline and placement
=====================

Every value below is from route 15.

============================  =========================================================  ====================
Item                          Value                                                      Source
============================  =========================================================  ====================
Top die                       586.656 x 160.11 um (93,929.5 um\ :sup:`2`)                ``build/signoff_top2``
Top core                      582.336 x 155.79 um, 75.1% used                            ``build/signoff_top2``
Slice die                     59.616 x 129.87 um (7,742.3 um\ :sup:`2`)                  ``build/signoff_slice``
Slices                        ``u_slice0`` to ``u_slice7`` at y = 28.08 um, R0, at       top database
                              x = 2.160, 72.576, 142.992, 213.408, 313.632, 384.048,
                              454.464 and 524.880 um
Channels between slices       10.8 um                                                    top database
Allocation column             273.024 to 313.632 um, between ``u_slice3`` and            top database
                              ``u_slice4``
Band under the slices         up to y = 28.08 um                                         top database
Placed cells                  49,052 at the top (taps, fill and decap aside), 35,249     both sign-offs
                              a slice
============================  =========================================================  ====================

From route 16 the allocation column is sized for 44% utilization of the logic it holds
(``flow/scripts/floorplan_top.py``), about 57 um wide against 40.6 um on route 15, because route
15's global route asked for 146% of what detailed routing could fill at the column's east edge.
The top die widens by as much, and ``u_slice4`` to ``u_slice7`` move east with it. The die must
stay within the outline goal of 96,800 um\ :sup:`2`.

Pins
====

Every signal pin lies on the south or west edge, on the edge itself, on two layers along each
edge. M3 pins are 0.018 x 0.038 um, M5 pins 0.024 x 0.084 um, M4 pins 0.084 x 0.024 um and M6
pins 0.07 x 0.032 um. The table is read from the top's hand-off LEF of route 15. The south pins
move with the wider column from route 16.

=======================================================  =====  =====  =====  ==========  ======================
Ports                                                    Dir    Bits   Edge   Layers      Span along the edge
=======================================================  =====  =====  =====  ==========  ======================
``dec_valid``, ``dec_group``                             in     185    south  M3, M5      x = 273.07 to 310.96 um
``dec_ready``                                            out    1      south  M5          x = 285.61 um
``dsp_valid``, ``dsp_group``                             out    283    south  M3, M5      x = 274.57 to 313.61 um
``dsp_ready``                                            in     1      south  M3          x = 301.11 um
``iss_tag``                                              in     160    south  M3, M5      x = 287.36 to 296.32 um
``cmt_prev``, ``cmt_flush``                              in     81     south  M3, M5      x = 296.47 to 301.01 um
``bru_valid``, ``bru_mispredict``, ``bru_ckpt``          in     8      south  M3, M5      x = 286.89 to 287.29 um
``core_clk``                                             in     1      south  M3          x = 296.36 um
``rst_core_n``                                           in     1      south  M5          x = 296.41 um
``reg_clk``                                              in     1      west   M4          y = 2.27 um
``rst_reg_n``                                            in     1      west   M6          y = 2.51 um
``rp_req``, ``rp_write``, ``rp_addr``, ``rp_wdata``      in     38     west   M4, M6      y = 2.70 to 10.91 um
``rp_ack``, ``rp_rdata``                                 out    33     west   M4, M6      y = 2.90 to 17.82 um
``scan_en``, ``scan_mode``, ``scan_in``                  in     10     west   M4, M6      y = 18.06 to 21.52 um
``scan_out``                                             out    8      west   M4          y = 18.68 to 21.71 um
=======================================================  =====  =====  =====  ==========  ======================

The south pins lie under the allocation column, with the issue and commit tags in the middle,
as the plan gives. The 812 signal pins of the LEF match the netlist's ports and each Liberty
view (hand-off read-back of route 15).

Routing over the block
======================

Nothing may be routed over the block. The top uses M1 to M7 for its signals and its grid, and
M8 and M9 for its grid over the whole outline, so the hand-off LEF blocks M1 to M9 over the full
outline. You reach the pins from outside the outline on their own layer, and feed the supply
on the M9 straps. Note that the obstructions also cover the pins' own area. The slice's LEF
needed windows around its area pins for the top's router, and no parent has yet routed to the
top's LEF, so check the pin access in your router first.

The slice's abstract
====================

The slice is placed only inside ``ren_top``, and its layout is part of the top's GDS. Its views
serve a parent that times the top flat or checks it again. The LEF is described as route 15
wrote it.

========================  ===========================================================================
View                      Contents
========================  ===========================================================================
LEF                       59.616 x 129.87 um, 803 signal pins, all area pins on M5, and ``VDD`` and
                          ``VSS`` as 11 M5 straps each, 0.12 um wide (0.408 um from route 16).
                          M1 to M5 are blocked over the whole slice but for a window around each
                          signal pin, where the top lands a V5 from its M6 trunk.
Liberty                   one cell at SS, TT and FF, written from the routed slice on its extracted
                          wires, one corner a session, without input drivers
GDS                       the routed slice, with the two checkpoint macros as empty cells
========================  ===========================================================================

Every slice input is captured by a register at the slice edge and every output is driven from
one. The slice's own clock tree reaches its registers at a mean of 194.4 ps at SS, 144.2 ps at
TT and 115.8 ps at FF, with 12.3 ps of port skew at SS (route 15, ``build/signoff_slice``). The
slice's Liberty views carry that latency in their arcs.

Clocks
======

Both clocks enter at their pins with no source latency in the views. The insertion delay below
is the mean clock arrival at the top's own registers, the point from which every port budget
counts. The port skew is the largest distance of a register on a port path from that mean, which
the sign-off holds to 5% of the period or 30 ps, whichever is larger. The figures are from route
15.

==========  ======  =========================  ============================  =========================
Clock       Corner  Insertion delay (mean)     Port skew                     Source
==========  ======  =========================  ============================  =========================
core_clk    SS      387.7 ps                   17.9 ps (limit 46.85 ps)      ``build/signoff_top2``
core_clk    TT      283.5 ps                   15.0 ps                       ``build/signoff_top2``
core_clk    FF      224.4 ps                   16.6 ps                       ``build/signoff_top2``
reg_clk     SS      76.5 ps                    1.5 ps (limit 200 ps)         ``build/signoff_top2``
reg_clk     TT      55.2 ps                    0.9 ps                        ``build/signoff_top2``
reg_clk     FF      43.2 ps                    0.9 ps                        ``build/signoff_top2``
==========  ======  =========================  ============================  =========================

On route 15 the top's clock skew is 59.3 ps and its worst clock slew 35.0 ps at TT, against a
limit of 60 ps. The two clocks are asynchronous. Every path between them ends on a synchronizer
or on a register loaded under the register port's handshake, and it is bounded to one
``core_clk`` period. In the ``shift`` mode both clocks run at 10 ns.

Resets
======

============== =========  ============================================  ==================================================
Reset          Domain     Assertion and release                         Effect
============== =========  ============================================  ==================================================
``rst_core_n`` core_clk   asynchronous, active low, held low for at     rename state, control registers and counters reset;
                          least two ``core_clk`` cycles with the clock  after release the top runs its flush sequence
                          running                                       (a flush beat, then six keep beats) and raises
                                                                        ``dec_ready`` once the map is loaded
``rst_reg_n``  reg_clk    asynchronous, active low, held low for at     register port handshake reset; renaming goes on
                          least two ``reg_clk`` cycles with the clock
                          running
============== =========  ============================================  ==================================================

Each raw reset passes through two flops of its own domain that sample it as data, so assertion
and release each take two edges of that clock. The resets are independent, and no order between
them is required. ``rp_ack`` is low while either domain is in reset, and a core reset drops a
register access in flight (``rp_ack`` falls within four ``reg_clk`` cycles). Transfers on
``iss_``, ``cmt_`` and ``bru_`` are ignored during a core reset and the flush sequence after it,
so you start the core afresh once ``dec_ready`` rises. The slices take the synchronized core
reset on their ``rst_n``. The path from each reset pin to its synchronizer is bounded to one
period of its domain and has no hold check.

Port budgets
============

Each budget is the share of its clock's period spent outside the block, counted from the mean
clock arrival at the block's registers, as the specification gives. Every minimum delay is 0.
Inputs are driven by ``BUFx4_ASAP7_75t_L`` and every output drives 4 fF.

===================================================  ========  ==================  ==================
Ports                                                Clock     Input (outside)     Output (outside)
===================================================  ========  ==================  ==================
``dec_valid``, ``dec_group``                         core_clk  40%, 374.8 ps
``dec_ready``                                        core_clk                      40%, 374.8 ps
``dsp_valid``, ``dsp_group``                         core_clk                      50%, 468.5 ps
``dsp_ready``                                        core_clk  50%, 468.5 ps
``iss_tag``                                          core_clk  55%, 515.4 ps
``cmt_prev``, ``cmt_flush``                          core_clk  45%, 421.7 ps
``bru_valid``, ``bru_mispredict``, ``bru_ckpt``      core_clk  40%, 374.8 ps
``scan_en``, ``scan_mode``, ``scan_in[6:0]``         core_clk  40%, 374.8 ps
``scan_out[6:0]``                                    core_clk                      40%, 374.8 ps
``rp_req``, ``rp_write``, ``rp_addr``, ``rp_wdata``  reg_clk   40%, 1600 ps
``rp_ack``, ``rp_rdata``                             reg_clk                       40%, 1600 ps
``scan_in[7]``                                       reg_clk   40%, 1600 ps
``scan_out[7]``                                      reg_clk                       40%, 1600 ps
===================================================  ========  ==================  ==================

In ``shift`` every port has 40% of the 10 ns period each way. The top's sign-off of route 15
meets every budget (``build/signoff_top2``):

=======================================  ========  ======  =============================================================
Figure                                   Slack     Corner  Path
=======================================  ========  ======  =============================================================
Worst setup, all paths (an input path)   +13.8 ps  SS      ``dsp_ready`` to ``u_dispatch.main_slot_body[3][41]``
Worst output setup                       +66.9 ps  SS      ``u_dispatch.main_slot_body[0][10]`` to ``scan_out[3]``
Worst output hold                        +37.8 ps  FF      ``u_dispatch.main_slot_body[2][0]`` to ``dsp_group[95]``
Worst hold, all paths                    +4.9 ps   FF      inside the top
=======================================  ========  ======  =============================================================

Note that the mean arrival counts the top's registers only. Timed flat, with the slices'
registers counted, the reference moves into a slice. On route 15 ``scan_out[3]`` then missed its
budget by 19.75 ps at SS in ``func`` (own check ``flat-timing``, listed as open), because chain
3 ended on a flop 264 um from its port. From route 16 every chain begins and ends on the top's
own flops nearest its ports. Until route 16's flat timing is in, allow that output 19.75 ps more
than its budget gives if you time the block flat.

Scan
====

Every flop is a scan flop, and the chains were stitched by location after the first global
placement. You shift with ``scan_en`` and ``scan_mode`` at 1 and both clocks at 10 ns.
``scan_en`` is also the test enable of every clock gate. The scan flops have only a QN output,
so a chain of odd length returns its pattern inverted. Chain *n* runs from ``scan_in[n]`` to
``scan_out[n]``. The table is from route 15, and the chains' ends change from route 16 (see Port
budgets). Lengths come from the top's placement report (``build/ren_top/place/scan_chains.rpt``)
and the counts of segments from its scan stitch log (run ``top_route15``); each slice segment is
one of the slice's own two chains of 1,822 flops.

=====  ========  =======  ===============  ==========  =========
Chain  Clock     Flops    Slice segments   Top flops   Odd length
=====  ========  =======  ===============  ==========  =========
0      core_clk  3,898    2                254         no
1      core_clk  5,618    3                152         no
2      core_clk  5,655    3                189         yes
3      core_clk  3,185    0                3,185       yes
4      core_clk  5,798    3                332         no
5      core_clk  3,832    2                188         no
6      core_clk  5,553    3                87          yes
7      reg_clk   82       0                82          no
=====  ========  =======  ===============  ==========  =========

The scan ports are declared in the RTL, where ``scan_out`` is tied low until the flow stitches
the chains. The own check ``scan-shift`` shifts a pattern through every chain of both levels.

Supply
======

The block has one supply, ``VDD`` and ``VSS``, at 0.7 V typical. The top's grid is fed from an
area array of bumps on its M9 straps. On route 15 the sign-off took 56 VDD and 52 VSS bumps, 16
um pads with five feed points each on the strap of their rail (``signoff/ren_top.power.toml``,
written from the routed DEF by ``flow/scripts/bump_sources.py``). The top's hand-off LEF gives
each rail's M9 straps as its pin. On route 15 these were 27 straps of 1.6 um a rail, every 21.6
um, ``VDD`` from x = 8.76 um and ``VSS`` from x = 6.16 um (centres), 2.6 um apart. The M9 grid
is the same from route 16, but the number of straps and bumps follows the wider die.

Grid
----

The table follows the power grid script ``flow/ren_top/pdn.tcl`` as route 16 builds it. When that
script changes, update the table from it, and ``make handoff`` writes the LEF's supply pins from
the new top layer's straps. Widths, spacings, pitches and offsets are in um.

======  ==========================  =======  ========  =======  =======  ================================
Layer   Grid                        Width    Spacing   Pitch    Offset   Connected to
======  ==========================  =======  ========  =======  =======  ================================
M1      rails, following the rows   0.018                                M2
M2      rails, following the rows   0.018                                M1, M5
M5      straps over the top's       0.216    0.072     5.4      1.2      M2, M6
        own logic
M6      mesh over everything        0.288    0.096     5.4      2.0      M5, M7 (cut pitch 0.078)
M7      mesh over everything        0.544    0.096     5.4      2.0      M6, M8
M8      supply only                 2.0      1.0       10.8     4.0      M7, M9 (cut pitch 0.114)
M9      supply only, bump layer     1.6      1.0       21.6     4.0      M8
======  ==========================  =======  ========  =======  =======  ================================

Route 15 was built with M5 straps of 0.12 um, M6 and M7 every 10.8 um and M8 straps of 1.6 um
every 21.6 um. The slices' M5 straps are joined from the top's M6 mesh. The slice's own grid
(``flow/ren_slice/pdn.tcl``) has M1 and M2 rails and M5 straps of 0.408 um, brought out as its
pins, with ``VDD`` and ``VSS`` 2.7 um apart and each pair every 5.4 um (offset 1.056 um). It
reaches the checkpoint macros' M4 rails from M5. Route 15's slice had straps of 0.12 um.

IR drop
-------

The static drop limit is 3% of the supply per rail for both levels together, divided as 1.0%
in the slice and 2.0% at the top (7 mV and 14 mV at 0.7 V). Each checkpoint macro is taken to
draw 2 mW, so every power and drop figure here is an estimate.

==============================  =========================  =========================  ====================================
Figure                          VDD                        VSS                        Source
==============================  =========================  =========================  ====================================
Slice, limit 1.0%               0.87%, 6.12 mV (estimate)  0.82%, 5.77 mV (estimate)  route 15, ``build/signoff_slice``
Top, limit 2.0%                 6.95%, 48.7 mV (estimate)  7.28%, 51.0 mV (estimate)  route 15, ``build/signoff_top2``
Top, away from the slices'      2.14%, 14.95 mV            2.04%, 14.27 mV            route 15, ``build/signoff_top2``,
current nodes                   (estimate)                 (estimate)                 read in the run record
Top with the route 16 grid,     1.83% (estimate)           1.84% (estimate)           the sign-off's drop analysis on
limit 2.0%                                                                            route 15's routed top
==============================  =========================  =========================  ====================================

The third row is read from route 15 in *Top timing closure on the routed wires*, section Whole
sign-off. The analysis draws each slice's whole current, about 35 mA, at one node of the slice's
middle M5 strap. On route 15 most of the top's drop lay along the slice's 0.12 um straps to the
nearest M6 crossing, 10.8 um away, and through few cuts, so the top's drop was open. The grid of
the table above widens those straps and crosses them every 5.4 um. Analysed on route 15's routed
top, it read 1.83% and 1.84%, within the limit. Route 16's sign-off will replace these figures.

Power
-----

On route 15 the sign-off's workload at 937 ps and TT draws 231.3 mW, of which the eight slices
take 198.2 mW (24.77 mW each) and the clock network 2.9 mW (``build/signoff_top2``). Both
figures are estimates, since they hold the checkpoint macros' assumed 2 mW each. Leakage is 0.14
mW at TT.
