Releases 1.0 to 1.3
===================

Release 1.0 is the layout of route 23 (commit 3213776). It is released as the best routed
database, and it is not signed off: the top's static IR drop fails the release bars, and the own
check of the layer R and C fails at the top.

Runs
----

1. The record: a clean clone of commit 3213776 ran ``make -k -j 2 signoff SIGNOFF_FLAGS=--record
   FLOW_THREADS=8``. It built both levels from the committed files and wrote runs/signoff.csv.
   The slice gave SIGNOFF PASS. The top gave SIGNOFF FAIL, on the stale pending row of its DRC
   alone, with IR drop open, so make stopped before the own checks, which were then run with
   ``make -k own-checks`` (runs/route20.rst, section Route 23).
2. The release: a clean clone of commit 1c6161d, which holds that record and signoff/pending
   without the DRC row, ran ``make -k -j 2 signoff SIGNOFF_FLAGS=--release FLOW_THREADS=8``.
   It built both levels again from the committed files, and the ``record`` check of each
   sign-off found every recorded figure reproduced (18 at the slice, 19 at the top), and both
   levels' final DEFs are byte for byte those of the record run, so the released layouts are
   those of route 23. The top's failed sign-off again stopped make before
   the own checks, which were run in the same clone with ``make -k own-checks`` after
   ``git pull`` to commit 9801cb5, which changed no layout input. ``make handoff`` then ran in
   the same clone.

Verdicts
--------

================  ==============================================  ==============================================
Level             ``signoff run --release``                       Checks
================  ==============================================  ==============================================
``ren_slice``     SIGNOFF PASS                                    28 passed; not applicable: lock, frozen,
                                                                  antenna, rebuilt, levels, faults
``ren_top``       SIGNOFF FAIL (not signed off)                   28 passed; failed: ir; not applicable: lock,
                                                                  frozen, antenna, rebuilt, faults
================  ==============================================  ==============================================

The top's ``ir`` check reads 2.065% on VSS at ``u_slice0``'s terminal node (31.796, 93.008 um)
against 2.0%, and 1.987% on VDD. Its row in signoff/pending makes it open in a whole run, and
the release bars admit nothing open. The row is a fault of the analysis, which draws each
slice's whole current at one node (runs/top_ir.rst), and the own check ``check-ir-share`` stands
in for it.

Figures
-------

====================================  ======================  ======================
Figure (release runs)                 ``ren_slice``           ``ren_top``
====================================  ======================  ======================
Setup, worst of all                   +57.6 ps (SS)           +38.5 ps (SS)
Hold, worst of all                    +11.9 ps (FF)           +8.7 ps (FF)
Static IR drop                        0.828%                  2.065% VSS (fails)
Power                                 24.60 mW                230.25 mW
Die                                   7,742.3 um2             96,557.9 um2
Wire                                  272,498 um              1,622,754 um
DRC markers                           0                       0
====================================  ======================  ======================

Own checks
----------

=================================  ================================================  ========
Check (release clone)              Figure                                            Verdict
=================================  ================================================  ========
``scan-shift``                     every chain of the slice and of the top after     PASS
                                   its ECO shifts with no error
``flat-timing``                    func: setup +11.25 ps (SS), hold +9.38 ps (FF);   PASS
                                   shift: setup +5,477.08 ps, hold +9.38 ps
``check-utilization``              slice start 61.9% against 62%                     PASS
``check-channels``                 every channel 10.8 um, at most 12 um              PASS
``check-slvt-<level>``             slice 5.41%, top 18.27%, at most 28%              PASS
``check-layer-rc``                 top C +6.3% (M2), -8.3% (M3), -5.3% (M6); slice   FAIL
                                   within 2.8%; R within 0.1%
``check-stage-margins-ren_slice``  placement 40.4 ps optimistic against 44 ps        PASS
``check-stage-margins-ren_top``    every stage worse than the sign-off               PASS
``check-ir-share``                 the top's own cells 1.073% VDD, 1.045% VSS        PASS
=================================  ================================================  ========

Every figure matches the own checks of the record run. The reset check (``xcheck``) passed in
both runs.

Hand-off
--------

``make handoff`` in the release clone wrote GDS, LEF, Liberty at SS, TT and FF, the netlist,
SPEF of each extraction corner and SDC of each mode for both levels, and read each view back
(every ``handoff_check`` passed). The slice's views are those that the top was routed and
signed off with. The views are built, not committed. Note that the hand-off's check against the
sign-off compares checksums only, so it takes the top's views from a run whose verdict is FAIL.

Release 1.1
===========

Release 1.1 is the layout of route 28 (commit 66819a3, runs/route28.rst). Like 1.0 it is released
as the best routed database and is not signed off: the top's static IR drop fails the release
bars. Every own check passes.

Runs
----

1. The record: route 28, a clean clone of commit 66819a3 with ``make -k -j 2 signoff
   SIGNOFF_FLAGS=--record FLOW_THREADS=8`` (runs/route28.rst).
2. The release: a clean clone of commit 842522d, which holds that record and changes no layout
   input, ran ``make -k -j 2 signoff SIGNOFF_FLAGS=--release FLOW_THREADS=8`` on 2026-12-22
   (02:37 to 04:04). It built both levels again from the committed files. The ``record`` check of
   each sign-off found every recorded figure reproduced (18 at the slice, 19 at the top), and both
   levels' final DEFs are byte for byte those of the record run (the GDS files differ in bytes,
   not compared further). The top's failed sign-off then ran the own checks. The machine's disk
   filled up during them, and ``check-layer-rc`` and both ``check-stage-margins-<level>`` failed
   on "no space left on device". After space was freed, ``make -k own-checks`` ran again in the
   same clone and every check passed. ``make handoff`` then ran in the same clone.

Verdicts
--------

================  ==============================================  ==============================================
Level             ``signoff run --release``                       Checks
================  ==============================================  ==============================================
``ren_slice``     SIGNOFF PASS                                    28 passed; not applicable: lock, frozen,
                                                                  antenna, rebuilt, levels, faults
``ren_top``       SIGNOFF FAIL (not signed off)                   28 passed; failed: ir; not applicable: lock,
                                                                  frozen, antenna, rebuilt, faults
================  ==============================================  ==============================================

The top's ``ir`` check reads 2.082% on VSS at ``u_slice0``'s terminal node (31.796, 93.008 um)
against 2.0%, and 1.967% on VDD, which passes. The row in signoff/pending and the own check
``check-ir-share`` stand as for release 1.0.

Figures
-------

====================================  ======================  ======================
Figure (release runs)                 ``ren_slice``           ``ren_top``
====================================  ======================  ======================
Setup, worst of all                   +55.5 ps (SS)           +21.7 ps (SS)
Hold, worst of all                    +12.8 ps (FF)           +7.4 ps (FF)
Static IR drop                        0.828%                  2.082% VSS (fails)
Power                                 24.80 mW                232.13 mW
Die                                   7,742.3 um2             96,488.7 um2
Wire                                  274,057 um              1,610,147 um
DRC markers                           0                       0
====================================  ======================  ======================

Own checks
----------

=================================  ================================================  ========
Check (release clone, second run)  Figure                                            Verdict
=================================  ================================================  ========
``scan-shift``                     every chain of the slice and of the top after     PASS
                                   its ECO shifts with no error
``flat-timing``                    func: setup +12.83 ps (SS), hold +8.27 ps (FF);   PASS
                                   shift: setup +5,465.85 ps, hold +8.27 ps
``check-utilization``              slice start 61.8% against 62%                     PASS
``check-channels``                 every channel 10.8 um, at most 12 um              PASS
``check-slvt-<level>``             slice 2.85%, top 20.26%, at most 28%              PASS
``check-layer-rc``                 slice within 0.6%, top within 4.6% (M2) on        PASS
                                   every layer; R within 0.1%
``check-stage-margins-ren_slice``  placement 39.4 ps optimistic against 44 ps        PASS
``check-stage-margins-ren_top``    CTS 10.8 ps optimistic against 21 ps              PASS
``check-ir-share``                 the top's own cells 0.848% VDD, 0.910% VSS        PASS
=================================  ================================================  ========

Every figure matches the own checks of the record run. The reset check (``xcheck``) passed in both runs.

First release run of route 29
=============================

A release run of route 29, not a release: the hand-off views were not built and checked in
time, so release 1.1 stayed the released database until release 1.2 below.

The clean clone of ``f785480`` that rebuilt route 29 (runs/route29.rst, *Rebuild of route 29
from commit f785480*) was brought to commit ``00229d0``, which changes no layout input (make
found every stage up to date), and ran ``make -k -j 2 signoff SIGNOFF_FLAGS=--release
FLOW_THREADS=8`` on 2026-12-22. The ``record`` check of each sign-off found every recorded figure
reproduced (18 at the slice, 19 at the top).

================  ==============================================  ==============================================
Level             ``signoff run --release``                       Checks
================  ==============================================  ==============================================
``ren_slice``     SIGNOFF PASS                                    28 passed; not applicable: lock, frozen,
                                                                  antenna, rebuilt, levels, faults
``ren_top``       SIGNOFF FAIL (not signed off)                   28 passed; failed: ir; not applicable: lock,
                                                                  frozen, antenna, rebuilt, faults
================  ==============================================  ==============================================

The figures are route 29's: slice setup +51.8 ps, hold +11.2 ps, IR drop 0.828%, 24.68 mW; top
setup +14.7 ps, hold +11.9 ps, 231.23 mW, IR drop 2.0719% on VSS at ``u_slice0``'s terminal node
(fails, the row of signoff/pending). ``make -k own-checks`` then ran in the same clone and every
own check passed.

Release 1.2
===========

Release 1.2 is the layout of route 29 (commit ``dd6acdb``, runs/route29.rst). Like 1.0 and 1.1
it is released as the best routed database and is not signed off: the top's static IR drop
fails the release bars. Every own check passes.

Runs
----

1. The record: route 29, a clean clone of commit ``dd6acdb`` with ``make -k -j 2 signoff
   SIGNOFF_FLAGS=--record FLOW_THREADS=8``, and its rebuild from a clean clone of ``f785480``,
   which wrote the same record (runs/route29.rst).
2. The release: a clean clone of commit ``3a1a739``, whose layout inputs are those of
   ``dd6acdb``, ran ``make -k -j 2 signoff SIGNOFF_FLAGS=--release FLOW_THREADS=8`` on
   2026-12-22 (17:33 to 18:27, 54 minutes). It built both levels from the committed files. The
   ``record`` check of each sign-off found every recorded figure reproduced (18 at the slice,
   19 at the top). The final DEFs were not compared with those of the record run, whose build
   no longer exists. The top's failed sign-off then ran the own checks, and every one passed.
   ``make handoff`` then ran in the same clone (18:27 to 18:29) and read back every view.

Verdicts
--------

================  ==============================================  ==============================================
Level             ``signoff run --release``                       Checks
================  ==============================================  ==============================================
``ren_slice``     SIGNOFF PASS                                    28 passed; not applicable: lock, frozen,
                                                                  antenna, rebuilt, levels, faults
``ren_top``       SIGNOFF FAIL (not signed off)                   28 passed; failed: ir; not applicable: lock,
                                                                  frozen, antenna, rebuilt, faults
================  ==============================================  ==============================================

The top's ``ir`` check reads 2.0719% (14.5 mV) on VSS at ``u_slice0``'s terminal node (31.796,
93.008 um) against 2.0%, and 1.957% on VDD, which passes. It was tried again in this run as a
row whose reason begins with 'tool:', with the sign-off's version 1.6d, and gave the same
figure. The row in signoff/pending and the own check ``check-ir-share`` stand as for release
1.0. The mutants checks named the slice's survivors 9, 92 and 94 and the top's 7 and 18
(runs/mutant_bench.rst).

Figures
-------

====================================  ======================  ======================
Figure (release run)                  ``ren_slice``           ``ren_top``
====================================  ======================  ======================
Setup, worst of all                   +51.8 ps (SS)           +14.7 ps (SS)
Hold, worst of all                    +11.2 ps (FF)           +11.9 ps (FF)
Static IR drop                        0.828%                  2.072% VSS (fails)
Power                                 24.68 mW                231.23 mW
Die                                   7,742.3 um2             96,488.7 um2
Wire                                  271,056 um              1,648,904 um
DRC markers                           0                       0
====================================  ======================  ======================

Own checks
----------

=================================  ================================================  ========
Check (release clone)              Figure                                            Verdict
=================================  ================================================  ========
``scan-shift``                     every chain of the slice and of the top after     PASS
                                   its ECO shifts with no error
``flat-timing``                    func: setup +2.00 ps (SS), hold +7.24 ps (FF);    PASS
                                   shift: setup +5,439.80 ps, hold +7.24 ps
``check-utilization``              slice start 61.8% against 62%                     PASS
``check-channels``                 every channel 10.8 um, at most 12 um              PASS
``check-slvt-<level>``             slice 3.34%, top 21.68%, at most 28%              PASS
``check-layer-rc``                 slice within 1.1%, top within 3.8% (M2) on        PASS
                                   every layer; R within 0.1%
``check-stage-margins-ren_slice``  placement 43.2 ps optimistic against 44 ps        PASS
``check-stage-margins-ren_top``    CTS 6.5 ps optimistic against 21 ps               PASS
``check-ir-share``                 the top's own cells 0.896% VDD, 0.877% VSS        PASS
=================================  ================================================  ========

Every figure matches the own checks of the record run (runs/route29.rst). The reset check
(``xcheck``) passed.

Further DRC draws
-----------------

The sign-off's DRC runs the deck on a draw of 10 um windows: 36 of the slice's 78 and 208 of the
top's 1,037, the same draw in every run with the default seed. To check more of the released
layout, the DRC alone ran again in the release clone with other draws (``signoff run ... -j N
--only drc --seed S --out build/drc_<level>_seed<S>``) on 2026-12-22:

==========  ======  ============  ================  ==============================  ========
Level       Seed    Windows       Judged markers    Markers in rules stock blocks   Time
                                                    break too (not judged)
==========  ======  ============  ================  ==============================  ========
ren_slice   1       36 of 78      0 (PASS)          16,411 in 10 rules              1,489 s
ren_slice   2       36 of 78      0 (PASS)          16,717 in 11 rules              1,467 s
ren_top     1       208 of 1,037  0 (PASS)          256,066 in 14 rules             4,206 s
ren_top     2       208 of 1,037  0 (PASS)          254,765 in 14 rules             2,892 s
==========  ======  ============  ================  ==============================  ========

First runs of the top with seeds 2 and 3 were started beside seed 1 and stopped after about 25
minutes, to leave the cores to CI, and gave no verdict; seed 2 then ran again on three threads.

On 2026-12-23 four more draws ran the same way on the rebuild of route 29 in the clean clone of
commit ``33ddaf9`` (run ``signoff33ddaf9``, whose figures equal route 29's; its GDS was not
compared with the release's byte for byte), all four side by side:

==========  ======  ============  ================  ==============================  ========
Level       Seed    Windows       Judged markers    Markers in rules stock blocks   Time
                                                    break too (not judged)
==========  ======  ============  ================  ==============================  ========
ren_slice   3       36 of 78      0 (PASS)          16,891 in 10 rules              843 s
ren_slice   4       36 of 78      0 (PASS)          16,904 in 11 rules              841 s
ren_top     3       208 of 1,037  0 (PASS)          252,180 in 14 rules             2,406 s
ren_top     4       208 of 1,037  0 (PASS)          256,563 in 14 rules             2,464 s
==========  ======  ============  ================  ==============================  ========

Each draw is a different sample of the same layout, and none found a judged marker.

On 2026-12-23 the slice's DRC ran again in the clean clone of commit ``d8fe2d3`` (run
``signoffd8fe2d3``, whose figures equal route 29's) with seeds 1 to 7, side by side at ``-j 2``,
then 9 and 11 at ``-j 4``. Seeds 1 to 4 gave the same marker counts as above, so each seed draws
the same windows on this layout. All nine passed with no judged marker (seeds 5, 6, 7, 9 and 11:
16,241, 16,905, 15,669, 15,766 and 16,433 markers in the rules that stock blocks break too).

``flow/scripts/drc_window_cover.py`` places each clip that a draw writes (``drc/window<N>.gds``)
in its window, by the centre of its via shapes, and counts the union of the draws. The windows
divide the die's width and height equally: 9.936 by 9.990 um on the slice and 9.879 by 9.418 um
on the top. Seeds 8 and 10 to 25 of the slice and 1 to 4 of the top were started only until
their clips were written, to find which windows they draw, and then stopped. Seeds 9 and 11
were the two of those that drew one of the slice's windows missing then, and ran in full.

=======================  ===============  ====================================================
Level, draws             Windows checked  Never drawn
=======================  ===============  ====================================================
ren_slice, default and   75 of 78         (0, 10), (0, 11) and (5, 11): x 0 to 9.94 um and
seeds 1 to 7, 9 and 11                    49.68 to 59.62 um, y 99.90 to 119.88 um, over the
                                          two checkpoint macros (x 1.08 to 9.44 um and 50.18
                                          to 58.54 um, y 100.80 to 128.80 um), black boxes
                                          that the deck takes as their LEF pins
ren_top, default and     445 of 1,037     592 windows
seeds 1 to 4
=======================  ===============  ====================================================

None of 26 seeds of the slice (the default and 1 to 25) drew those three windows. Seeds 8, 10
and 12 to 25 were read by a first form of the count on a pitch of 10 um, whose window edges lie
within 0.12 um of these. Each of the three holds a macro's black box but for strips of about 1 um at the die's edge and
0.5 um beside the macro. On the top each further draw added fewer new windows (86, 56, 51 and
44 for seeds 1 to 4), where 166 would be expected of a uniform draw after the first, so the
draws favour some windows and further seeds would add little. The top's other 592 windows,
57% of its die, have not been checked by the deck.

Release 1.3
===========

Release 1.3 is again the layout of route 29. It carries the testbench that measures the rename
latency of every decode group, the corrected specification text and the corrected comment of
the register port's read data crossing (run record *Rename latency over every group, and route
29 rebuilt at commit 33ddaf9*). It is released as the best routed database and is not signed
off: the top fails the release bars on the static IR drop and on the rename latency.

Runs
----

1. The record: route 29 and its rebuilds, the latest from a clean clone of ``33ddaf9`` (run
   ``signoff33ddaf9``), which left runs/signoff.csv unchanged.
2. The release: a clean clone of commit ``31501c1`` ran ``make -k -j 2 signoff
   SIGNOFF_FLAGS=--release FLOW_THREADS=8`` on 2026-12-23 (07:56 to 08:40, 44 minutes), then
   ``make handoff`` (1.8 minutes), which read back every view. The ``record`` check of each
   sign-off found every recorded figure reproduced (18 at the slice, 19 at the top). Both
   synthesized netlists and both final DEFs are byte for byte those of run ``signoff33ddaf9``.
   The GDS files differ in their bytes and were not compared shape by shape. The top's failed
   sign-off then ran the own checks, and every one passed.

Verdicts
--------

================  ==============================================  ==============================================
Level             ``signoff run --release``                       Checks
================  ==============================================  ==============================================
``ren_slice``     SIGNOFF PASS                                    28 passed; not applicable: lock, frozen,
                                                                  antenna, rebuilt, levels, faults
``ren_top``       SIGNOFF FAIL (not signed off)                   27 passed; failed: ir, goals; not applicable:
                                                                  lock, frozen, antenna, rebuilt, faults
================  ==============================================  ==============================================

::

    fail drop/VSS: 2.0719 % (at most 2), 14.5 mV at u_slice0 (31.796, 93.008) [open: tool: ...]
    fail bench_max_rename_latency: 8 (at most 6) [open: 8 cycles, against at most 6, ...]

Both are rows of signoff/pending: the IR drop as a fault of the analysis, with ``check-ir-share``
standing in, and the rename latency as a missed target. The release bars count the mutants and
coverage of the design's own bench alone. The top's control mutants read 100% there, with
survivor 110 set aside by the sign-off's rule and redrawn, and its lines and branches 99.37% and
97.76%, as in release 1.2.

Figures
-------

====================================  ======================  ======================
Figure (release run)                  ``ren_slice``           ``ren_top``
====================================  ======================  ======================
Setup, worst of all                   +51.8 ps (SS)           +14.7 ps (SS)
Hold, worst of all                    +11.2 ps (FF)           +11.9 ps (FF)
Static IR drop                        0.828%                  2.072% VSS (fails)
Power                                 24.68 mW                231.23 mW
Wire                                  271,056 um              1,648,904 um
Rename latency, largest                                       8 cycles (fails)
Mutants, all / control                96.67% / 95.0%          93.33% / 100.0%
====================================  ======================  ======================

Own checks
----------

Every own check passed with release 1.2's figures: flat timing (func setup +2.00 ps at SS, hold
+7.24 ps at FF), scan shift, utilization 61.8%, channels 10.8 um, SLVT 3.34% and 21.68%,
``check-layer-rc``, both stage-margin checks and ``check-ir-share`` (0.896% VDD, 0.877% VSS).
