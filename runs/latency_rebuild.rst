Rename latency over every group, and route 29 rebuilt at commits 33ddaf9 and d8fe2d3
====================================================================================

The testbench's ``FIGURE rename_latency`` counted only decode groups of up to four branches, so
the top's goal ``bench_max_rename_latency`` read 6 while a group of six branches leaves 8 cycles
after its handshake. Commit a6da4f3 drops the condition on the branch count. Commit 33ddaf9
corrects the comment above the register port's ``core_state`` flops and the written reason of
the read data crossing in the top's sign-off configuration (one core cycle from the load of
``core_rdata_hold`` to the rise of ``core_ack``, where both had said two). It changes no logic.

The goal, before any layout
---------------------------

``signoff run signoff/ren_top.toml --only bench,goals`` on the testbench of a6da4f3, on
2026-12-23:

::

    PASS  bench        16 of 16 items passed, 90 s
    FAIL  goals        2 of 4 items passed, 0 s
            fail bench_max_rename_latency: 8 (at most 6)

The 8 comes from ``+test=directed_b``, phase R7, which hands over one group of each of fourteen
branch patterns with dispatch ready and nothing else in flight:

::

      largest rename latency over 14 groups: decode handshake in cycle 2306, 6 branches, 6 parts
    FIGURE rename_latency 8

The workload run still reads 6 over its 2,493 measured groups, of which the largest has four
branches. Each renamed group holds at most one checkpoint and ``dsp_`` takes one renamed group
a cycle, so a group of *n* branches leaves in *n* parts in cycles 3 to *n* + 2. A group of five
branches takes 7 cycles and one of six takes 8. The design is kept, since 6 cycles for six
branches would need the first part on ``dsp_`` in cycle 1, or more than one checkpoint or
renamed group a cycle. The miss stands in signoff/pending as
``ren_top:goals:bench_max_rename_latency``.

Whole sign-off at commit 33ddaf9
--------------------------------

A clean clone of 33ddaf9 ran ``make -k -j 2 signoff SIGNOFF_FLAGS=--record FLOW_THREADS=8`` on
2026-12-23 (run ``signoff33ddaf9``, 52.5 minutes, with an empty build folder). Its layout inputs
are route 29's but for the comment in ``rtl/ren_regport.sv``. Every recorded figure came out as
on route 29 (synthesized cells, slack, power, IR drop and the rest), and runs/signoff.csv is
unchanged. The netlists were not compared with route 29's file by file.

::

    SIGNOFF PASS ren_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
        fail drop/VSS: 2.0719 % (at most 2), 14.5 mV at u_slice0 (31.796, 93.008) [open: tool: ...]
        fail bench_max_rename_latency: 8 (at most 6) [open: 8 cycles, against at most 6, ...]
    SIGNOFF OPEN ren_top (not signed off): 26 passed; open: ir, goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

====================================  ======================  ======================
Figure                                ``54c99d7``             ``33ddaf9``
====================================  ======================  ======================
Slice setup / hold                    +51.8 / +11.2 ps        +51.8 / +11.2 ps
Top setup / hold                      +14.7 / +11.9 ps        +14.7 / +11.9 ps
Top IR drop, VSS                      2.0719%                 2.0719%
Top power                             231.2 mW                231.2 mW
Flat timing, setup SS / hold FF       +2.00 / +7.24 ps        +2.00 / +7.24 ps
Top ``bench_max_rename_latency``      6 (groups of up to      8 (every group)
                                      four branches)
Slice mutants, all / control          96.67% / 95.0%          96.67% / 95.0%
Slice survivors                       9, 92                   9, 92
Top mutants, all / control            93.33% / 100.0%         93.33% / 95.0%
Top survivors                         7, 18 (110 set aside    7, 18, 110
                                      by rule)
Top lines / branches                  99.47% / 98.08%         99.47% / 98.08%
Slice lines / branches                98.84% / 97.32%         98.84% / 97.32%
====================================  ======================  ======================

The sign-off's IR row was tried again as the pending row asks and read 2.0719% on ``VSS`` at
``u_slice0``'s terminal node, as on route 29's earlier runs. It stays 'tool:'. Every own check
passed: flat timing, scan shift, ``check-layer-rc``, ``check-stage-margins-<level>``,
``check-ir-share`` (0.896% VDD, 0.877% VSS) and the rest.

The top's control mutants read 95.0% where the run at 54c99d7 read 100%. This run counted
survivor 110 (``'!reset_n' stuck at 0`` in ``u_slice2.u_ckpt.retire_held``), which that run had
set aside by the sign-off's own rule and replaced by another draw. An earlier mutants run of the
top counted it too (runs/mutant_bench.rst). It is the survivor shown equivalent by induction at
the checkpoint logic's scope under one input assumption, and not at the top (runs/mutant_bench.rst,
*Proofs of the argued survivors*). It stands as a survivor, and control logic stays above the 70%
limit. No new test was written for it in this run. Survivors 7 and 18 and the slice's 9 and 92
are those of the run at 54c99d7.

Not run here: the release bars (``--release``), the hand-off views and further DRC draws.
Release 1.2 (commit 3a1a739) stays the released layout, whose figures this run repeats.

Whole sign-off at commit d8fe2d3
--------------------------------

A clean clone of d8fe2d3 ran the same ``make -k -j 2 signoff SIGNOFF_FLAGS=--record
FLOW_THREADS=8`` on 2026-12-23 (run ``signoffd8fe2d3``, 44 minutes, with an empty build folder).
Since 33ddaf9 the commits changed text alone: the plan, the interface specification, the
integration notes, the README, the records and one pending row's reason. The sign-off's version was 1.6d again.

::

    SIGNOFF PASS ren_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
        fail drop/VSS: 2.0719 % (at most 2), 14.5 mV at u_slice0 (31.796, 93.008) [open: tool: ...]
        fail bench_max_rename_latency: 8 (at most 6) [open: 8 cycles, against at most 6, ...]
    SIGNOFF OPEN ren_top (not signed off): 26 passed; open: ir, goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every recorded figure came out as in the run at 33ddaf9: slice setup and hold +51.8 and
+11.2 ps, top +14.7 and +11.9 ps, top power 231.23 mW, flat timing +2.00 ps setup at SS and
+7.24 ps hold at FF, the rename latency of 8, and the slice's and top's coverage and mutant
figures but one. runs/signoff.csv is unchanged. The one that differs is the top's control
mutants, 100.0% here: the sign-off set survivor 110 aside by its own rule and drew another, as
in the run at 54c99d7, where the run at 33ddaf9 had counted it (95.0%). The netlists and DEFs
were not compared with the earlier runs' files, which this run's machine no longer held.

The IR row was tried again and read 2.0719% on ``VSS`` at ``u_slice0``'s terminal node. It
stays 'tool:'. The check ``corners`` passed 11 of 11 items; the slice's timing views are
written one corner a session, from constraints without ``set_driving_cell``
(``flow/scripts/abstract.tcl``). Every own check passed, ``check-ir-share`` at 0.896% on VDD
and 0.877% on VSS among them.

Not run here: the release bars, the hand-off views and further DRC draws.
