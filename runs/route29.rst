Route 29: the macros' clock taps, the top's north strip and port budgets from the unit's mean
=============================================================================================

This record covers the experiments of 2026-12-22 on route 28's layout that led to commits
4cf2eac (the slice's checkpoint macros clocked from a tap), d880463 (the top's north strip closed
to global routes on M2 to M5), 280cb58 and dd6acdb (the top's routed repair times every port
delay also from the whole unit's mean), and route 29, the layout of commit dd6acdb.

The sign-off's IR row, tried again
----------------------------------

``signoff run signoff/ren_top.toml --only ir`` on route 28's top (signoff 1.6d, the version
installed) read 2.0821% on ``VSS`` at ``u_slice0``'s terminal node (31.796, 93.008 um), as on
route 28's whole run. The row stays 'tool:'.

The checkpoint macros' clock (commit 4cf2eac)
---------------------------------------------

Route 28's slice held 4,096 hold buffers among 34,752 cells. Traced forward to the pin that each
chain of them serves: 1,791 ended on a flop's D pin, 1,004 on a scan input, 704 on the two
checkpoint macros (665 on ``wdata_in``), 596 on other cells. In route 28's routed slice, timed
at FF with its extracted wires, the macro ``u_ckpt.u_ckpt_ram.u_ram_free`` was clocked at
195.7 ps, 84.3 ps of it on the wire from its clock buffer, while the registers that write it
were clocked at 106.4 ps; its view asks 50 ps of hold at every corner, and eight buffers stood
on each write-data input. The buffer stood beside the nearest ungated leaf driver of the register
tree, 79.1 um from the macro's clock pins (71.2 um for ``u_ram_nre``), because the flow put it
where that leaf's driver stood. The macro's outputs held 226 ps of hold at FF and over 500 ps of
setup at SS, and its inputs about 400 ps of setup at SS.

Experiments from route 28's placement (the clock tree onwards), flow's final report:

======================================  ========  =======  ========  ========  ==========  ========
Slice run                               Overflow  Cells    SS setup  FF hold   Macro hold  Mean at
                                        (tracks)                               buffers     SS (ps)
======================================  ========  =======  ========  ========  ==========  ========
Route 28                                57        34,752   +52.5 ps  13.9 ps   704         184.1
a: one buffer at the macro's pins,      85        34,197   +52.8 ps  13.1 ps   351
   fed from the leaf's branch
b: one buffer at the pins, fed from     49        33,884   +53.2 ps  13.4 ps   5           192.1
   the trunk for a 50 ps lead
c: a tap buffer beside the feed         stopped
   net's driver and a buffer at the
   pins, tap for a 50 ps lead
d: as c, tap on the net nearest the     70        33,751   +48.4 ps  13.0 ps   82          184.9
   leaves that clocks the macro no
   later than the registers' mean
======================================  ========  =======  ========  ========  ==========  ========

Run c stopped in detailed routing with 2 violations at the macros' pin-edge corners.

In run a the macro was still clocked 42 ps after the writing registers (148.7 ps at FF, with 47 ps
in the buffer on its long input wire). Run b hung the buffer's long wire on a trunk net, which
moved every register's mean arrival 8.0 ps later at SS and 5.7 ps at FF; its top (below) came out
worse. Run d is the rule committed: the search tries the nets from the nearest leaf's branch
towards the root and takes the first that clocks the macro no later than the registers' mean at
both corners (``u_ram_free`` fed from ``clknet_leaf_0_clk``, ``u_ram_nre`` from
``clknet_3_5__f_clk``, each log line in the clock tree step's log). Its hold buffers fell to 3,145,
82 of them at the macros; the sign-off's slack group alone on it read +51.8 ps setup and +11.2 ps
hold (route 28's whole sign-off: +55.5 and +12.8 ps), the worst setup path being the input
``iss_tag[0]`` to the clock gate ``u_gate_issue.u_icg``, as on route 28. Its layer C stayed
within 1.1% of the values used.

The slice's global route overflow is not the hold buffers' doing: without the macros' 700 buffers
it stayed between 49 and 85 tracks, most of it in the gcell row just under the bottom of
``u_ram_free``'s pin edge (y 99.2 to 100.9 um, x 9 to 16 um), where the nets to its 208 pins on
M4, one every 0.096 um from the macro's bottom corner up, cross from below. Two probes changed
nothing there: 100 rounds of global routing in place of 30 (both stop at round 19 with 53
tracks over), and a global placement run to an overflow of 0.05 (44 tracks against 55 at
placement). Run c's two routing violations lay beside those corners (at x 10.2 and 47.9 um, y 100.6 um). This remains a weakness.

The top's north strip (commit d880463)
--------------------------------------

The top of run b read 121 tracks over the derated capacity after its clock tree, and -76.6 ps at
global route after its repair; routed, -48.1 ps before its ECO and -1.8 ps after it. Route 28's own
placement, routed globally in a probe, read 106 tracks over, where its clock tree's global route
had read 1: the top converged or not by small changes of placement. 93 of the 106 tracks lay in
the strip between the core's north edge (y 157.95 um) and the die's (160.11 um) above slice 3,
on M2 and M4, where gcell edges of 53 tracks carried up to 59 nets: the slices' ``release_count``
and ``restore_map`` outputs, whose pins lie near the slices' north edge (slice y 112 to 125 um),
on their way to the column. The strip holds no pin and no cell.

================================================  =================  ===========================
Global route probe (top, 30 rounds)               Strip open         Strip closed on M2 to M5
================================================  =================  ===========================
Route 28's placement                              106 tracks         2 (an obstruction)
Run b's clock tree                                121 tracks         1 (an obstruction), 3 (the
                                                                     committed capacity cut)
================================================  =================  ===========================

``flow/ren_top/fastroute.tcl`` now cuts the strip's M2 to M5 capacity once the die is drawn,
and the global route's set-up and the timing ECO read it again.

On run d's slice (4 threads for the slice, 8 for the top):

=============================================  ==================  ==================
Top                                            Strip open          Strip closed
=============================================  ==================  ==================
Global route overflow, before / after repair   1 / 10 tracks       0 / 9 tracks
Global route, SS setup after its repair        -27.4 ps            -79.1 ps
Routed, SS setup and FF hold before the ECO    +3.3 ps, 6.5 ps     +4.5 ps, 11.5 ps
After the ECO (flow's final report)            +13.3 ps, 6.7 ps    +12.8 ps, 11.8 ps
Cells                                          48,610              49,571
Layer C, largest miss                          +1.9% (M6)          -3.7% (M2)
=============================================  ==================  ==================

The sign-off's slack group alone on the second read +12.5 ps setup and +11.0 ps hold. A full
global route again after the repair, tried in a probe, read 67 tracks against the incremental
route's 9, and was not taken.

Port budgets from the unit's mean (commits 280cb58, dd6acdb)
------------------------------------------------------------

Flat timing of the top with the strip closed failed: ``func`` SS setup -3.78 ps at the input
``dec_group[79]`` to ``u_decode.parity_error``, and FF hold -5.04 ps (-88.1 ps in all) at outputs
such as ``dsp_group[279]``, where the top had met both. Its registers were reached before the
unit's mean (340.2 against 353.8 ps at SS, 210.0 against 220.7 ps at FF), where route 25's were
reached after it, and the routed repair timed only the input ports' hold from the unit's mean.
It now adds a second delay of every kind on ``core_clk`` (444 inputs and 291 outputs, minimum and
maximum) from its reference register. With that, the same routed top's ECO ended at +13.4 ps SS
setup and 12.5 ps FF hold (flow's final report), and flat timing passed: +2.00 ps SS setup,
+7.24 ps FF hold.

``write_sdc`` splits a port's delays into ``-rise`` and ``-fall`` lines where its edges differ,
which the repair's reading had skipped. With the SDC's maximum output delays taken out (a bad
input made for the test, on route 28's routed top), it now stops with "no output port with a max
delay on core_clk in the SDC" (exit 1), and any ``core_clk`` port delay line it cannot read stops
the run. On the experiment's routed top the repair read the same 444 and 291 delays of each kind,
with the same slack, before and after this change.

Route 29 (commit dd6acdb)
-------------------------

A clean clone of dd6acdb ran ``make -k -j 2 signoff SIGNOFF_FLAGS=--record FLOW_THREADS=8`` on
2026-12-22 (06:46 to 08:24). A first start at 280cb58 was stopped after three minutes, when the
parse fix of dd6acdb was made. Both levels' layouts came out as in the experiments: the slice as
run d, the top as its experiment with the strip closed and the new port references. The make
ended with exit 2, as it must while the top's sign-off is not a pass: the top's sign-off gave
SIGNOFF OPEN on ``ir`` alone, the Makefile then ran the own checks, and every one passed.

Layout
~~~~~~

=======================================  ==================  ==================  ==================  ==================
Figure (flow's reports)                  Slice, route 28     Slice, route 29     Top, route 28       Top, route 29
=======================================  ==================  ==================  ==================  ==================
Synthesis cells                          27,832              27,832              27,161              27,161
Global placement HPWL                    233,067 um          233,067 um
Placement, SS setup (check's timing)     +95.0 ps            +95.0 ps            +7.2 ps             -8.6 ps
After CTS repair, SS setup               +33.1 ps            +25.5 ps            +32.5 ps            +21.2 ps
Global route, after its repair           +31.2 ps            +30.9 ps            -31.0 ps            -79.1 ps
Global route overflow (derated), first   65 / 57 tracks      61 / 70 tracks      1 / 6 tracks        0 / 9 tracks
route / after its repair
Routed (before any ECO), SS setup,       +52.5 ps, 13.9 ps   +48.4 ps, 13.0 ps   +8.0 ps, 7.7 ps     +4.5 ps, 11.5 ps
FF hold
After the top's ECO, SS setup, FF hold                                           +5.2 ps, 8.3 ps     +13.4 ps, 12.5 ps
Hold buffers                             4,096               3,145               6,725
Cells (no fill or taps)                  34,752              33,751              48,415              49,586
Router violations                        0                   0                   0                   0
=======================================  ==================  ==================  ==================  ==================

The slice's placement is route 28's, since nothing before its clock tree changed. The top's ECO
read its port delays from ``u_dispatch.main_slot_body[5][33]`` less -4.5 ps, within 0.1 ps of
the unit's mean at both corners (top registers 340.2 and 210.0 ps, the unit 353.8 and 220.7 ps at
SS and FF), and ended at +10.6 ps SS setup and 12.4 ps FF hold on its own extraction with 702
cells more (route 28: 635).

Sign-off
~~~~~~~~

``signoff run --record``: slice SIGNOFF PASS, 27 passed: setup +51.8 ps (SS), hold +11.2 ps
(FF), clock skew 23.4 ps, clock slew 31.8 ps, IR 0.828%, power 24.68 mW, 33,749 placed cells,
DRC and LVS pass, mutants 96.7% and 90%, lines and branches 98.8% and 97.3%. Top SIGNOFF OPEN,
27 passed, open ``ir``: setup +14.7 ps (SS), hold +11.9 ps (FF), clock skew 54.3 ps, clock slew
48.4 ps, port skew 22.5 ps, power 231.23 mW, wire 1,648,904 um, die 96,488.7 um2 (602.64 x
160.11 um), DRC and LVS pass, mutants 93.3% and 95%, lines and branches 99.5% and 98.1%. IR
drop: 1.957% VDD at ``u_slice7`` (within 2.0%) and 2.072% (14.5 mV) VSS at ``u_slice0``'s
terminal node, the row that stays 'tool:'. runs/signoff.csv holds the recorded figures.

Excerpts of the two sign-off runs' output (lines as printed; the pending text cut short):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 653 s
   PASS  ir           2 of 2 items passed, 1398 s
   PASS  drc          3 of 3 items passed, 1706 s
   SIGNOFF PASS ren_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   OPEN  ir           1 of 2 items passed, 1041 s
           fail drop/VSS: 2.0719 % (at most 2), 14.5 mV at u_slice0 (31.796, 93.008) [open: tool: ...]
   PASS  lvs          7 of 7 items passed, 1303 s
   SIGNOFF OPEN ren_top (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` reads N/A in a clone outside the project's folder, which has no lock to compare.

Own checks (the same clone)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================================  ===============================================
Check                                   Route 29
======================================  ===============================================
scan-shift                              pass, every chain of both levels
flat-timing                             pass: func SS setup +2.00 ps, hold +28.75 ps;
                                        FF hold +7.24 ps; shift hold as func
check-utilization                       pass, 61.8%
check-channels                          pass, 10.8 um
check-slvt-<level>                      pass, slice 3.34%, top 21.68%
check-layer-rc                          pass: slice within 1.1% on every layer, top
                                        within 3.8% (M2 -3.8%, M6 +3.2%); R within 0.1%
check-stage-margins-ren_slice           pass: optimism +43.2, -26.3 and -20.9 ps against
                                        44, 21 and 10 ps
check-stage-margins-ren_top             pass: optimism -23.3, +6.5 and -93.8 ps against
                                        44, 21 and 10 ps
check-ir-share                          pass: own cells 0.896% VDD, 0.877% VSS
======================================  ===============================================

Result
~~~~~~

Route 29 holds every result of route 28 that is a pass, with 1,001 cells fewer in the slice
(951 hold buffers fewer, 622 of them at the macros) and a top whose global route converges
before its repair. Flat timing now holds the top's ports to the unit's mean in both directions.
It gives back margin in three places: the slice's placement optimism is 43.2 ps against its
44 ps margin (route 28: 39.4 ps), since its sign-off setup fell from +55.5 to +51.8 ps on the
same placement; flat timing's setup margin is +2.00 ps (route 28: +12.83 ps), on the input
``dec_group[146]`` to ``u_decode.parity_error``; and the top's sign-off setup is +14.7 ps (route
28: +21.7 ps), while its hold rose from +7.4 to +11.9 ps. The slice's global route overflow rose
from 57 to 70 tracks after its repair. Route 29 is not released: release 1.1 (route 28) stays
the released database.

Rebuild of route 29 from commit f785480
---------------------------------------

A clean clone of commit ``f785480`` (route 29's flow with its records) ran ``make -k -j 2
signoff SIGNOFF_FLAGS=--record FLOW_THREADS=8`` on 2026-12-22 (run ``rebuild29``). It wrote
runs/signoff.csv identical to route 29's: the slice gave SIGNOFF PASS (setup +51.8 ps, hold
+11.2 ps), the top SIGNOFF OPEN on ``ir`` alone (setup +14.7 ps, hold +11.9 ps, power 231.23 mW),
and every own check passed with route 29's figures (flat timing: func SS setup +2.00 ps, FF hold
+7.24 ps). The top's ``ir`` check, retried in that run with the sign-off's version 1.6d, read
2.0719% (14.5 mV) on VSS at ``u_slice0``'s terminal node (31.796, 93.008 um), as before.

The top's ``mutants`` check in that run passed (93.3% of all, 100% of control) and named two
survivors that no record had listed:

- Survivor 7 (all): ``rtl/ren_alloc_buffer.sv:84``, the test ``head_avail[2*q +: 2] == 2'd2``
  inverted in ``u_alloc_buffer.pop_for_room``. No bench phase was written for it; it stands as
  a miss of the bench.
- Survivor 18 (all): the read enable of slice 6's free-bit macro held at 1. It is the case of
  survivor 17 in runs/mutant_bench.rst (*Not caught*), argued there to change no port and not
  proved equivalent.

The slice's overflow at the free-bit macro's pin face
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The global route's congestion report of the rebuilt slice (the first route, 61 tracks over the
derated capacity) puts 44 of the 61 tracks within x < 26 um and y 60 to 125 um, in front of and
under ``u_ram_free`` (x 1.08 to 9.44 um, y 100.79 to 128.79 um, pins on its east face from the
bottom corner up over 20 um): horizontal overflow on M2 and M4 along x 15 to 25 um, y 65 to 115
um, where the macro's 208 nets run east, and vertical overflow at y about 100 um under the pin
corner. Cell density there is not the cause: the cells in x 10.5 to 25 um, y 65 to 115 um fill
62.0% of it, against 63.4% over the core and 74.4% in the lower half. Two floorplan experiments,
each from the committed netlist in a clone of ``f785480``, 8 threads:

==============================================  ==========================  =======  ========
Slice experiment                                Global route overflow       Cells    SS setup
                                                (first / after repair)               (final)
==============================================  ==========================  =======  ========
Route 29 (rebuilt)                              61 / 70 tracks              33,751   +48.4 ps
chan_exp30a: cells held to 45% over 11.5 um     stopped in detailed         
in front of each pin face and 10.8 um under     placement (DPL-0033)
the macro
chan_exp30b: soft blockages, 3 um in front of   86 / 88 tracks              34,666   +45.1 ps
the pin span and 2.16 um under the pin corner
macro_exp31: the west macro lowered to y        176 (first)                          +25.1 ps
69.12 um, its data pins facing their loads                                           (global
                                                                                     route)
==============================================  ==========================  =======  ========

Experiment a stopped because the fixed taps and row-end cells inside a blockage with a density
limit fail the placement check (DPL-9532). Experiment b cleared the channels, and the overflow
moved outwards (x 20 to 30 um, y 115 to 125 um, and under the corner at x 5 to 15 um), 36 of its
86 tracks still near the macro; setup fell by 3.3 ps and the slice gained 915 cells. Neither was
taken.

A third experiment (``macro_exp31``, a clone of ``3a1a739`` with route 29's netlists, 4 threads,
run to global route) moved the cause rather than the cells. The free-bit macro's read-data pins
(the bottom 6 um of its face) drive flops at a mean height of 66 um (40 to 120 um), and its
write-data pins are driven from a mean of 86 um, so 126 nets leave a 13 um span at y 101 to 114 um
and run south. The macro was lowered to y 69.12 um, its halo blockage kept to its own outline, so
that those pins face their loads. The register array then settled around it differently: the first
global route read 176 tracks over (M4 and M5 most), now at x 30 to 50 um, y 90 to 100 um and in
front of the east macro, and the slack at global route fell from +31.2 ps to +25.1 ps (placement
+89.0 ps against +95.0 ps). It was stopped at global route and not taken. The overflow stays a
weakness.

Whole sign-off at commit 54c99d7
--------------------------------

A clean clone of commit ``54c99d7``, whose layout inputs are route 29's and whose bench has the
``regport`` phase for the slice's survivor 94 (runs/mutant_bench.rst, *Survivor 94 at the
slice*), ran ``make -k -j 2 signoff SIGNOFF_FLAGS=--record FLOW_THREADS=8`` on 2026-12-22 (run
``signoff54c99d7``, 48.5 minutes). It wrote runs/signoff.csv unchanged. The slice gave SIGNOFF
PASS and the top SIGNOFF OPEN on ``ir`` alone, at route 29's figures, and every own check passed
(flat timing: func SS setup +2.00 ps, FF hold +7.24 ps). The function groups changed with the
bench:

====================================  ======================  ======================
Figure                                Release run of 1.2      ``54c99d7``
                                      (``3a1a739``)
====================================  ======================  ======================
Slice mutants, all / control          96.67% / 90.0%          96.67% / 95.0%
Slice survivors                       9, 92, 94               9, 92
Top mutants, all / control            93.33% / 100.0%         93.33% / 100.0%
Top survivors                         7, 18 (110 set aside    7, 18 (110 set aside
                                      by rule)                by rule)
Top lines / branches                  99.37% / 97.76%         99.47% / 98.08%
Slice lines / branches                98.84% / 97.32%         98.84% / 97.32%
====================================  ======================  ======================

The new phase raised the top's line and branch coverage by 0.10 and 0.32 points. The sign-off
sets the top's control mutant 110 aside by its own rule, without proof, and draws another.

The hold buffers on the flat path's input stem
----------------------------------------------

Flat timing's thinnest setup path runs from ``dec_group[146]`` to ``u_decode.parity_error``
through four hold buffers (``hold22166`` to ``hold22168`` from the flow's repair, ``hold33011``
from the top's ECO) ahead of the input buffer ``input281``. A scratch timing session on the
build of commit ``33ddaf9`` (run ``signoff33ddaf9``), from the sign-off's own database, SPEF and
SDC of each corner, one corner a session, read the two ends of that stem at the top. The flat
column gives the own check ``flat-timing`` of that run for setup, and a scratch flat report on
the build of ``54c99d7``, the same layout, for hold:

=========================================================  ==========  ==========  ==========
Path through ``dec_group[146]``                            Top SS      Top FF      Flat
=========================================================  ==========  ==========  ==========
Setup to ``u_decode.parity_error``                         +25.8 ps    +235.2 ps   +2.00 ps
Hold to ``u_decode.skid_slots[146]``                       +75.4 ps    +28.5 ps    +41.7 ps (FF)
The four buffers' delay                                    92.2 ps     41.6 ps
=========================================================  ==========  ==========  ==========

The top's SDC counts the input's setup budget from a register near the top registers' mean at
SS (370.2 ps), and flat timing from the unit's (391.2 ps), which is why flat reads 24 ps less.
At FF each buffer adds about 10.4 ps of hold, so one buffer could go with the top's hold at
about +18 ps and flat hold at about +31 ps, above the 8 ps margin and the 4 to 6 ps by which
flat hold can read worse than the top. That would give the parity path about 23 ps at SS. Flat
timing's next setup paths, however, run from ``dsp_ready`` to ``u_dispatch.main_slot_body[3][11]``
(+4.5 ps) and ``[3][34]`` (+9.4 ps), whose stem buffers serve ``dsp_ready``'s hold at
``u_dispatch.main_valid`` (top FF +19.6 ps). Taking a buffer off ``dec_group[146]`` would raise
flat setup from +2.00 to about +4.5 ps, which is not worth a new layout, and none was made. The
session was a probe outside the repository and changed nothing.
