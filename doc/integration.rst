================================
Piombino-REN Integration Guide
================================

``ren_top`` is the rename unit as one hard block in the ASAP7 kit, 602.64 x 160.11 um. It holds
the rename pipeline, the map tables, the allocation and recovery logic, the register port, and
eight copies of the hardened partition ``ren_slice``, each with two ``fakeregfile_64x64``
checkpoint macros. The block routes signals on M2 to M7, carries its supply grid up to M9, and
has two clocks (``core_clk`` at 937 ps and ``reg_clk`` at 4.0 ns), two asynchronous resets and
eight scan chains. Behaviour and ports are given in the *Piombino-REN
Rename Unit Plan* and the *Piombino-REN Interface Specification*. This guide gives what you need
to place the block in a parent, connect it, time it and feed it.

The measured figures in this guide come from the final layouts of route 29: the slice of run
``route29`` and the top of run ``top_eco29``, the timing ECO on route 29, both laid out from
commit ``dd6acdb``. Each level is built on the capacitance of each layer as measured on an
earlier route (the slice on route 23, the top on route 26). They are recorded in *Route 29: the
macros' clock taps, the top's north strip and port budgets from the unit's mean*, section Route
29 (commit dd6acdb). A rebuild from commit ``f785480`` gave the same recorded figures (same
record, section Rebuild of route 29 from commit f785480). The figures below are read from the
build of the release run of release 1.2, which laid out both levels again from the committed
files. Each figure names its run and the report it comes from. Figures marked *estimate* rest on
the checkpoint macro, whose only view in the kit is typical.

The latest sign-off of this layout, a clean clone of commit ``33ddaf9`` (``make signoff`` with
``signoff run --record``), gives SIGNOFF PASS for the slice, with 27 checks passed, and SIGNOFF
OPEN for the top, reported as not signed off, with 26 checks passed and two open. The first is
the static IR drop (see IR drop). The drop is a fault of the analysis, which draws each slice's
whole current at one node. The sign-off therefore lists it as pending, with a reason that begins
with "tool:", and the own check ``check-ir-share`` stands in for it. The second is the rename
latency. A decode group of five or six branches is renamed in as many parts, one a cycle, and
its last part reaches ``dsp_`` 7 or 8 cycles after its handshake, against the target of 6. The
run is recorded in *Rename latency over every group, and route 29 rebuilt at commit 33ddaf9*. The top's DRC
deck ran on 208 of the die's 1,037 windows and found no violation. The block is not signed off,
and you should treat the top's views as those of the best routed database, not of a signed-off
one.

Release 1.3 is this layout, released from a clean clone of commit ``31501c1`` with ``make -k -j
2 signoff SIGNOFF_FLAGS=--release FLOW_THREADS=8`` on 2026-12-23 and then ``make handoff``. It
carries the testbench that measures the rename latency of every decode group and the corrected
interface specification. The ``record`` check of each sign-off found every recorded figure of
route 29 reproduced (18 at the slice, 19 at the top). The slice gave SIGNOFF PASS with 28 checks
passed, and the top SIGNOFF FAIL with 27 checks passed and the IR drop and the rename latency
failed. Every own check passed, and every hand-off view was read back. Release 1.2, from commit
``3a1a739``, was the same layout with the earlier testbench and text. Its release run gave the
same figures, with the top failing on the IR drop alone, and the figures below are read from its
build. Release 1.1 was the layout of route 28, released from commit ``842522d``, and release 1.0
that of route 23 (commit ``3213776``). *Releases 1.0 to 1.3* records each release run.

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
- The SPEF files are extracted from the final DEF that each level's sign-off read
  (``build/<level>/final/<level>.def``) by the sign-off's open extractor with the kit's rules,
  and with the kit's via resistance set as the sign-off sets it. The rules hold one model, so
  the SS, TT and FF files are the same extraction, as in the sign-off. The same extraction of
  the final DEFs (``check-layer-rc``) gives each level's total wire capacitance exactly as the
  sign-off's SPEF, 53.16 pF for the slice of route 29 and 313.10 pF for the top of
  ``top_eco29``, and the hand-off SPEF files of release 1.2 hold the same 53.16 pF and
  313.10 pF. The views of release 1.2 were built with ``make handoff`` in its release clone, and
  each was read back.
- The SDC files are the committed constraints as read on the built tree, written out whole, so
  they need no helper script. Each port budget counts from a reference register, the one
  nearest the mean clock arrival at SS on the hand-off SPEF. The sign-off picks its own on its
  extraction, so the two can differ. Because the SDC names these registers, it serves to time
  the block from its netlist, not from its Liberty view. The written reason for each timing
  exception is in the committed constraints, described in *Constraints and technology set-up*.
- The netlists leave out taps, fill and decap cells.
- The top's database has no supply pins, since its grid is fed from bumps. The top's LEF marks
  its M9 straps as the pins ``VDD`` and ``VSS`` (see Supply).
- The checkpoint macro ``fakeregfile_64x64`` is an empty cell in both GDS files, because the
  kit ships no layout for it. You must merge a real macro's layout in its place.

Outline and placement
=====================

The figures are from route 29, the top's from run ``top_eco29``. "Top DEF" is
``build/ren_top/final/ren_top.def``.

============================  =========================================================  ========================
Item                          Value                                                      Source
============================  =========================================================  ========================
Top die                       602.64 x 160.11 um (96,488.7 um\ :sup:`2`)                 ``build/signoff_top``
Top core                      598.32 x 155.79 um, 73.3% used                             ``build/signoff_top``
Slice die                     59.616 x 129.87 um (7,742.3 um\ :sup:`2`)                  ``build/signoff_slice``
Slices                        ``u_slice0`` to ``u_slice7`` at y = 28.08 um, R0, at       top DEF
                              x = 2.160, 72.576, 142.992, 213.408, 329.616, 400.032,
                              470.448 and 540.864 um
Channels between slices       10.8 um                                                    top DEF
Allocation column             273.024 to 329.616 um (56.592 um), between ``u_slice3``    top DEF
                              and ``u_slice4``
Band under the slices         up to y = 28.08 um                                         top DEF
Placed cells                  49,578 at the top (taps, fill and decap aside), 33,749     both sign-offs
                              a slice
============================  =========================================================  ========================

The allocation column is sized for 44% utilization of the logic it holds
(``flow/scripts/floorplan_top.py``), so that its global routes fit. The die stays within the
outline goal of 96,800 um\ :sup:`2`.

Pins
====

Every signal pin lies on the south or west edge, on the edge itself, on two layers along each
edge. M3 pins are 0.018 x 0.038 um, M5 pins 0.024 x 0.084 um, M4 pins 0.084 x 0.024 um and M6
pins 0.07 x 0.032 um. The table is read from the top DEF of ``top_eco29``, with each span
between pin centres.

=======================================================  =====  =====  =====  ==========  ======================
Ports                                                    Dir    Bits   Edge   Layers      Span along the edge
=======================================================  =====  =====  =====  ==========  ======================
``dec_valid``, ``dec_group``                             in     185    south  M3, M5      x = 273.07 to 325.88 um
``dec_ready``                                            out    1      south  M5          x = 290.56 um
``dsp_valid``, ``dsp_group``                             out    283    south  M3, M5      x = 275.20 to 329.59 um
``dsp_ready``                                            in     1      south  M3          x = 312.17 um
``iss_tag``                                              in     160    south  M3, M5      x = 293.01 to 305.48 um
``cmt_prev``, ``cmt_flush``                              in     81     south  M3, M5      x = 305.72 to 311.99 um
``bru_valid``, ``bru_mispredict``, ``bru_ckpt``          in     8      south  M3, M5      x = 292.37 to 292.91 um
``core_clk``                                             in     1      south  M3          x = 305.54 um
``rst_core_n``                                           in     1      south  M5          x = 305.63 um
``reg_clk``                                              in     1      west   M4          y = 2.27 um
``rst_reg_n``                                            in     1      west   M6          y = 2.51 um
``rp_req``, ``rp_write``, ``rp_addr``, ``rp_wdata``      in     38     west   M4, M6      y = 2.70 to 10.91 um
``rp_ack``, ``rp_rdata``                                 out    33     west   M4, M6      y = 2.90 to 17.82 um
``scan_en``, ``scan_mode``, ``scan_in``                  in     10     west   M4, M6      y = 18.06 to 21.52 um
``scan_out``                                             out    8      west   M4          y = 18.68 to 21.71 um
=======================================================  =====  =====  =====  ==========  ======================

The south pins lie under the allocation column, with the issue and commit tags in the middle,
as the plan gives. The top DEF holds 812 signal pins, and the top's sign-off of ``top_eco29``
found every one labelled on its pin in the GDS. The hand-off read-back of release 1.2 found
the 812 pins of the LEF, the netlist and each Liberty view alike.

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
serve a parent that times the top flat or checks it again. The views are described as route 29
wrote them (``build/ren_slice/abstract``).

========================  ===========================================================================
View                      Contents
========================  ===========================================================================
LEF                       59.616 x 129.87 um, 803 signal pins, all area pins on M5, and ``VDD`` as
                          10 and ``VSS`` as 11 M5 straps, 0.408 um wide.
                          M1 to M4 are blocked over the whole slice, and M5 too but for a window
                          around each signal pin, where the top lands a V5 from its M6 trunk.
Liberty                   one cell at SS, TT and FF, written from the routed slice on its extracted
                          wires, one corner a session, without input drivers
GDS                       the routed slice, with the two checkpoint macros as empty cells
Clock arrival             ``ren_slice_slow.arrival``, ``ren_slice_typical.arrival`` and
                          ``ren_slice_fast.arrival``, each with the count of the slice's registers on
                          ``core_clk`` and their mean clock arrival from its clock pin, timed as the
                          Liberty view of the corner
========================  ===========================================================================

Every slice input is captured by a register at the slice edge and every output is driven from
one. The slice's own clock tree reaches its registers at a mean of 191.6 ps at SS, 142.6 ps at
TT and 114.9 ps at FF, with 12.4 ps of port skew at SS (route 29, ``build/signoff_slice``). The
slice's Liberty views carry that latency in their arcs. The arrival files of route 29 give 3,646
registers at 184.9 ps (SS), 137.7 ps (TT) and 111.4 ps (FF), timed on the flow's parasitics of
the routed slice (``6_final.spef``) rather than on the sign-off's extraction. The top's routed
repair reads these files (see Port budgets).

Clocks
======

Both clocks enter at their pins with no source latency in the views. The insertion delay below
is the mean clock arrival at the top's own registers, the point from which every port budget
counts. The port skew is the largest distance of a register on a port path from that mean, which
the sign-off holds to 5% of the period or 30 ps, whichever is larger. The figures are from the
top's sign-off of ``top_eco29`` (``build/signoff_top``), in the ``func`` mode.

==========  ======  =========================  ============================
Clock       Corner  Insertion delay (mean)     Port skew
==========  ======  =========================  ============================
core_clk    SS      340.9 ps                   22.5 ps (limit 46.85 ps)
core_clk    TT      257.6 ps                   11.0 ps
core_clk    FF      211.3 ps                   9.9 ps
reg_clk     SS      83.6 ps                    0.9 ps (limit 200 ps)
reg_clk     TT      59.8 ps                    1.7 ps
reg_clk     FF      46.6 ps                    2.0 ps
==========  ======  =========================  ============================

On ``top_eco29`` the top's clock skew is 54.3 ps, and its worst clock slew is 48.4 ps at TT
against a limit of 60 ps. The two clocks are asynchronous. Every path between them ends on a
synchronizer or on a register loaded under the register port's handshake, and it is bounded to
one ``core_clk`` period. In the ``shift`` mode both clocks run at 10 ns.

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
register access in flight (``rp_ack`` falls within five ``reg_clk`` cycles). Transfers on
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

In ``shift`` every port has 40% of the 10 ns period each way. The top's sign-off of
``top_eco29`` meets every budget in ``func`` (``build/signoff_top``):

=======================================  =========  ======  ==============================================================
Figure                                   Slack      Corner  Path
=======================================  =========  ======  ==============================================================
Worst setup, all paths (into a slice)    +14.7 ps   SS      ``u_broadcast.bc_arch[18]`` to ``u_slice0/bc_arch[18]``
Worst output setup                       +156.0 ps  SS      ``u_dispatch.main_slot_body[5][34]`` to ``dsp_group[270]``
Worst output hold                        +41.0 ps   FF      ``u_regport.reg_hold_wdata[16]`` to ``scan_out[7]``
Worst hold, all paths                    +11.9 ps   FF      inside the top, ``u_tag_pins.reg_q[169]`` to
                                                            ``u_station_west.reg_q[169]``
=======================================  =========  ======  ==============================================================

Note that the mean arrival counts the top's registers only. Timed flat, with the slices'
registers counted, the mean can come earlier or later, and the reference register can lie inside
a slice. The top's routed repair therefore also times every ``core_clk`` port delay, input and
output, minimum and maximum, from the whole unit's mean, the slices' registers included, and
repairs it there, as *Constraints and technology set-up*, section Port budgets, describes. On
``top_eco29`` the unit's mean came 13.6 ps after the top's at SS and 10.7 ps after it at FF
(353.8 against 340.2 ps, and 220.7 against 210.0 ps). The repair timed the ports from
``u_dispatch.main_slot_body[5][33]``, offset to the unit's mean at both corners, and raised the
worst FF hold so timed from 1.4 ps to 12.4 ps on the flow's extraction
(``build/ren_top/pnr/results/asap7/ren_top/eco/routed_repair.log``). The own check
``flat-timing`` times the top of ``top_eco29`` flat with the slice of route 29
(``build/checks/flat_timing/summary.txt``), and every path meets in both modes:

======  ======  ==================  ==================
Mode    Corner  Worst setup         Worst hold
======  ======  ==================  ==================
func    SS      +2.00 ps            +28.75 ps
func    FF      +173.24 ps          +7.24 ps
shift   SS      +5,439.80 ps        +28.75 ps
shift   FF      +5,648.66 ps        +7.24 ps
======  ======  ==================  ==================

Scan
====

Every flop is a scan flop, and the chains were stitched by location after the first global
placement. You shift with ``scan_en`` and ``scan_mode`` at 1 and both clocks at 10 ns.
``scan_en`` is also the test enable of every clock gate. The scan flops have only a QN output,
so a chain of odd length returns its pattern inverted. Chain *n* runs from ``scan_in[n]`` to
``scan_out[n]``. Every chain begins and ends on a flop of the register port next to the west
edge (``u_regport.core_wdata`` for ``core_clk``, ``u_regport.reg_hold_wdata`` for ``reg_clk``),
and each synchronizer's first stage is followed in its chain by its own second stage. The table
is from the top of route 29. Lengths come from the top's placement report
(``build/ren_top/place/scan_chains.rpt``) and the counts of segments from its scan stitch log
(``3_1_place_gp_skip_io.log``). Each slice segment is one of the slice's own two chains of 1,822
flops.

=====  ========  =======  ===============  ==========  =========
Chain  Clock     Flops    Slice segments   Top flops   Odd length
=====  ========  =======  ===============  ==========  =========
0      core_clk  5,666    3                200         no
1      core_clk  3,708    2                64          no
2      core_clk  5,585    3                119         yes
3      core_clk  3,804    0                3,804       no
4      core_clk  5,609    3                143         yes
5      core_clk  3,678    2                34          no
6      core_clk  5,491    3                25          yes
7      reg_clk   82       0                82          no
=====  ========  =======  ===============  ==========  =========

The scan ports are declared in the RTL, where ``scan_out`` is tied low until the flow stitches
the chains. The own check ``scan-shift`` shifts a pattern through every chain of both levels.
It takes the top's netlist from its timing ECO's final database, and it passed on the slice of
route 29 and the top of ``top_eco29`` with no error on any chain
(``build/checks/scan/<level>/sim.log``).

Supply
======

The block has one supply, ``VDD`` and ``VSS``, at 0.7 V typical. The top's grid is fed from an
area array of bumps on its M9 straps. The sign-off of ``top_eco29`` takes 56 ``VDD`` and 56
``VSS`` bumps, 16 um pads with five feed points each on the strap of their rail, on every other
strap of the rail in four rows (``signoff/ren_top.power.toml``, written from the routed DEF by
``flow/scripts/bump_sources.py``). The top's hand-off LEF gives each rail's M9 straps as its
pin. The top DEF of ``top_eco29`` holds 28 straps of 1.6 um a rail, every 21.6 um, ``VDD`` from
x = 8.76 um and ``VSS`` from x = 6.16 um (centres), 2.6 um apart.

Grid
----

The tables follow the committed power grid scripts, ``flow/ren_top/pdn.tcl`` and
``flow/ren_slice/pdn.tcl``. Neither has changed since route 23, so they built routes 23, 28 and
29 (``top_eco29`` included) alike. The top's script is unchanged since routes 18 and 19. After
route 19 the slice's script joined the checkpoint macros' M4 rails to its straps by via arrays at
most two cuts wide, and the top's DRC of ``top_eco29`` found no violation in the windows it ran.
When a script changes, update its table from it, and ``make handoff`` writes the LEF's supply
pins from the new top layer's straps. Widths, spacings, pitches and offsets are in um, and the
share is each layer's metal share.

======  ==========================  =======  ========  =======  =======  ======  ================================
Layer   Top grid                    Width    Spacing   Pitch    Offset   Share   Connected to
======  ==========================  =======  ========  =======  =======  ======  ================================
M1      rails, following the rows   0.018                                        M2
M2      rails, following the rows   0.018                                        M1, M5
M5      straps over the top's       0.216    0.072     5.4      1.2      8%      M2, M6
        own logic
M6      mesh over everything        0.288    0.096     5.4      2.0      11%     M5, M7 (cut pitch 0.078),
                                                                                 the slices' M5 straps
M7      mesh over everything        0.544    0.096     5.4      2.0      20%     M6, M8
M8      supply only                 2.0      1.0       10.8     4.0      37%     M7, M9 (cut pitch 0.114)
M9      supply only, bump layer     1.6      1.0       21.6     4.0      15%     M8
======  ==========================  =======  ========  =======  =======  ======  ================================

======  ==========================  =======  ========  =======  =======  ======  ================================
Layer   Slice grid                  Width    Spacing   Pitch    Offset   Share   Connected to
======  ==========================  =======  ========  =======  =======  ======  ================================
M1      rails, following the rows   0.018                                        M2
M2      rails, following the rows   0.018                                        M1, M5 (arrays two cuts wide)
M4      the checkpoint macros'                                                   M5 (arrays two cuts wide)
        own rails
M5      straps, brought out as      0.408    2.292     5.4      1.556    15%     M2, M4 of the macros, the
        the slice's pins                                                         top's M6
======  ==========================  =======  ========  =======  =======  ======  ================================

In the slice, ``VDD`` and ``VSS`` alternate every 2.7 um. The offset keeps every strap out of
the checkpoint macros' halos (1.08 um), so that the rows beside each macro reach a strap.

IR drop
-------

The static drop limit is 3% of the supply per rail for both levels together, divided as 1.0%
in the slice and 2.0% at the top (7 mV and 14 mV at 0.7 V). Each checkpoint macro is counted
with the power of its Liberty view plus an assumed 2 mW (5.87 mW a macro on route 29, in
``build/signoff_slice/power/instances.tsv``), so every power and drop figure here is an estimate.

==============================  =========================  =========================  ====================================
Figure                          VDD                        VSS                        Source
==============================  =========================  =========================  ====================================
Slice, limit 1.0%               0.72%, 5.02 mV (estimate)  0.83%, 5.80 mV (estimate)  route 29, ``build/signoff_slice``
Top at the slices' terminal     1.957%, 13.7 mV            2.072%, 14.5 mV            ``top_eco29``, ``build/signoff_top``
nodes, limit 2.0%               (estimate)                 (estimate, fails)
Top's own cells, limit 2.0%     0.896% (estimate)          0.877% (estimate)          ``top_eco29``, own check
                                                                                      ``check-ir-share`` on
                                                                                      ``build/signoff_top``
==============================  =========================  =========================  ====================================

The analysis draws each slice's whole current (24.7 mW on route 29) at one terminal node in the
slice's middle row, at y = 93.0 um. The worst ``VDD`` node is that of ``u_slice7``, and the worst
``VSS`` node that of ``u_slice0``, whose 2.072% is over the limit. A slice draws its current over
the whole length of its straps, not at one row, so the top's drop is listed as open in the
sign-off, as a fault of the analysis (``signoff/pending``). A run with the release bars admits
nothing open and reports it as failed. The own check ``check-ir-share`` stands in for it. It
reads the sign-off's own node voltages and holds the top's own cells to the top's 2.0%. The grid was chosen by the probes of *Top static IR drop and the slice's supply interface*.

Power
-----

On ``top_eco29`` the sign-off's workload at TT draws 231.2 mW, of which the eight slices take
197.4 mW (24.68 mW each, from the slice's sign-off of route 29) and the top's clock network
3.0 mW (``build/signoff_top``). The workload runs ``core_clk`` at 938 ps, against the 937 ps that
the ``func`` mode signs off. Both figures are estimates, since they hold the checkpoint macros'
assumed 2 mW each. The top's own cells leak 0.25 mW at TT.
