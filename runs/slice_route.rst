Slice clock tree, routing and views
===================================

The placed slice of *First placement of both levels* was taken through the clock tree, global
and detailed routing, fill, the final report and the GDS, and its views for the top were written
from the routed database, one session a corner. Both runs below rebuilt the level from
``3_place.odb`` on 8 threads with::

    make slice-abstract

The clock tree step takes the two checkpoint macros off the clock, builds the register tree with
clock wires estimated on M5, and then hangs the macros back on that tree. The constraints are read
again with the tree built, so that the port budgets follow the register arrivals, and setup and
hold are repaired with a hold margin of 15 ps before the cells are legalized. The final report
reads the extracted SPEF once for each corner.

First run
---------

The first run routed clean and met timing at both corners in the flow, and the sign-off's slack and
electrical checks passed. Its clocks check failed on the slew at the typical corner::

    FAIL  clocks       8 of 10 items passed, 1078 s
          fail slew/func/TT: 124.03 ps (at most 60), g_reg[24].u_register.free$_SDFFE_PP1P_/CLK; 25 of 3644 pins over

The failing pins were the flops on the two leaves that the macros had been hung on. Each
macro's ``rclk`` and ``wclk`` pins load 25 fF each, so one macro weighs on a leaf about as much as
a hundred flops. ``clknet_leaf_114_clk`` drove 11 flops and the NRE macro 30 um away from a
``BUFx5``, and its total load rose to 60 fF.

Each macro now gets a buffer of its own (``BUFx12f``), fed from the same branch as the nearest
leaf driver and placed beside it, so the macro keeps the registers' latency and the leaf keeps its
slew.

Second run
----------

==================================  ================  ================
Figure                              First run         Second run
==================================  ================  ================
Clock latency, skew (SS, placed)    209 to 229, 19.5  209 to 229, 19.5
Hold buffers added at the tree      not kept          3,341
Global route overflow (tracks)      3,061             2,925
Router violations                   0                 0
Setup, SS (ps)                      +10.4             +31.7
Hold, SS (ps)                       +21.1             +9.3
Setup, FF (ps)                      +168.0            +168.7
Hold, FF (ps)                       +13.9             +5.2
Cells without fill and taps         35,472            35,283
Design area (um2), utilization      5,247, 72%        5,244, 71%
Clock slew at TT (sign-off)         124.03 ps, fail   passed
==================================  ================  ================

Latency and skew are those that the tree builder reported. The overflow is counted against the
global router's derated capacity (a quarter held back on M2 to M5), and every edge over it still
had free tracks, so the detailed router finished without a violation in under a minute. Setup and
hold are from the final report, on the extracted parasitics read for each corner. The level ran
from placement to GDS in about four and a half minutes.

The routed slice holds 3,692 hold buffers (309 um2, 5.9% of the design area), counted by name in
the final DEF. Where they sit was not broken down.

A second rebuild of the slice, from a fresh synthesis of the same RTL, gave the same summary to the
last digit.

Sign-off
--------

``signoff run signoff/ren_slice.toml --only slack,electrical,clocks`` passed all three groups on
the second run, with 38.1 ps of setup slack and 6.2 ps of hold slack. The whole sign-off was run
twice on the same layout, ``signoff run signoff/ren_slice.toml --out build/signoff_slice``, the
second time with ``--record``, which wrote ``runs/signoff.csv``::

    SIGNOFF FAIL ren_slice (not signed off): 25 passed; failed: mutants, structure, record; ...
    SIGNOFF FAIL ren_slice (not signed off): 23 passed; failed: bench, coverage, mutants, structure; ...

Every layout, timing and deck check passed in both: placement, grid, macros, routing, drc, lvs,
parasitics, slack, clocks, electrical, corners, power, ir, equiv, rtl and gatesim among them. The
main figures are 28,144 synthesized cells, a die of 7,742.3 um2, 4,735.7 um2 of cells, 315,118 um
of wire, 24.8 mW at the workload, and 38.1 ps of setup and 6.2 ps of hold slack.

None of the failing items is the layout's. ``structure`` finds ``scan_mode`` unread in the slice's
RTL. ``mutants`` caught 17 of 30 mutants (56.7%) in the first run and 24 of 30 (80%) in the
second, against at least 85%. In the second run the testbench was being edited in the working tree
(``tb/ren_tb.sv`` changed during the run), and its parity test failed with 6 errors, which failed
``bench`` and stopped ``coverage``; the first run had passed all 15 bench and 3 coverage items.
``record`` failed in the first run only, for want of ``runs/signoff.csv``. Each failing item has
its row in ``signoff/pending``.

ECO stage
---------

``make slice-eco`` runs ``flow/scripts/eco.tcl`` on the routed database with the final SPEF read
for each corner: it repairs setup and hold, legalizes only new and resized cells, takes the wires
off every net whose pins changed or moved, routes those nets again and fills the rows. On this
slice, which met timing, it found no setup or hold violation, padded 548 endpoints that met hold
within its 10 ps margin with 374 buffers, routed 799 nets again with no violation left, and took
22 s. Its output (``build/ren_slice/eco``) was neither extracted, streamed nor signed off, and the
slice in ``build/ren_slice/final`` is the one without the ECO.

Not checked here
----------------

ASAP7 has no antenna rules, so the antenna repair after global routing found nothing to repair.
The slice's hold inside the top, with the top's own wires around it, was not timed flat.
