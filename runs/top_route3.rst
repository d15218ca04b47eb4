Top timing closure on the routed wires
======================================

Run 12 of *Top routing with area pins on the slice* routed the top clean but missed setup by
143.9 ps at SS in the sign-off, because nothing repaired the top on its routed wires. This
record covers the probes on that layout, one floorplan idea that failed, the two RTL changes
that the probes pointed to, and the timing ECO that is now a stage of the flow
(``make top-eco``).

Probes on the routed top of run 12
----------------------------------

Each probe read ``base/5_route.odb`` of run 12 with the slow and fast libraries, extracted the
wires and repaired them in a session of its own.

=========================================================  ================  ================
Probe                                                      SS setup (ps)     What limited it
=========================================================  ================  ================
As routed                                                  -153.9
The router's repair rounds on extracted wires alone        -145.2            no setup move;
                                                                             only slew and hold
Setup repair with the changed nets on global routes        -80.2             area price
Same, area priced at 20 times a point of period            -71.1 (estimate)  ``inc_releases``
Same, then routed and extracted                            -57.4             46 router markers
=========================================================  ================  ================

The failing paths were read with the router's failing-path report. The worst ran from
``u_offer_queues.g_queue[7].count`` to ``u_alloc_buffer.entry[3][6]``: 458 ps of logic, 370
ps of wire where the shortest wire would take 54 ps, and 28 ps of skew. The queues of slices 4
to 7 had been placed up to 250 um east of the column, next to their slices, while the
allocation buffer stood at the column's foot. After sizing, the worst path was the sum of
the eight slices' release counts, from ``u_slice7/release_count[3]`` across 275 um into
``inc_releases`` (21 levels). Paths from ``u_decode.main_part`` and ``u_regport.limit`` through
the rename stage's take into the queues' counts missed by about 105 ps.

A region for the allocation loop (run 13)
-----------------------------------------

The queues' and the allocation buffer's registers, clock gates and the logic in their fan-in
(3,037 cells, 433 um2) were put in an inclusive region at the column's foot, 24.3 um high at 45%
utilization. The placer treated the region as closed to all other cells, and the column's
remaining logic was packed above it. Setup after the tree was -66.5 ps (run 12: -49.1 ps), and
global routing failed with 12,155 tracks of overflow (``GRT-0116``), 159% of capacity at
(316.9, 58.1) um, where 4,466 nets crossed a column window of 41 x 32 um. The region was taken
out again.

RTL changes (commit 0843e6d)
----------------------------

- Each slice's ``release_count`` is registered on arrival at the top, and the sum is
  registered before ``RELEASES``. The counter sees a release one cycle later.
- The allocation buffer works out its pops for every amount of room and selects them by the
  room, so that the take of the rename stage, which arrives last, drives only that select.

All twelve bench runs pass on the new RTL. Synthesis gives 27,387 cells at the top (27,263
before).

Run 14: the new RTL and the ECO
-------------------------------

========================================  ==================  ==================
Figure                                    Run 12              Run 14
========================================  ==================  ==================
SS setup after the tree (estimate)        -49.1 ps            +6.3 ps
Global route overflow                     83 tracks           1,198 tracks
Router violations                         0                   0
Final report, SS setup                    -153.9 ps           -110.6 ps
Final report, hold at SS and FF           +10.0, 0.0 ps       +28.9, +14.1 ps
========================================  ==================  ==================

The ECO of ``tools/routed_repair.tcl`` then ran on run 14. Its first setup repair, routed and
extracted, gave -47.0 ps with no router marker. The router's repair rounds kept three rounds
(-46.6, -10.0, -6.9 ps), undid two for too little gain and a sixth that left violations.

================================================  ============
Figure after the ECO on run 14                    Value
================================================  ============
Final report, SS setup and hold                   -6.9, +28.9 ps
Final report, FF setup and hold                   +184.4, +14.0 ps
Router markers                                    0
Sign-off setup at SS (``--only slack``)           -7.8 ps, 5 endpoints, -15.9 ps in all
Sign-off hold                                     met
Sign-off slew at SS                               11 pins over the 320 ps limit
Sign-off port buffers                             ``rst_core_n`` without its buffer
================================================  ============

The sign-off figures come from ``signoff run signoff/ren_top.toml --only
slack,electrical,clocks`` (``build/signoff_timing_ren_top``). Nine of the eleven slew pins were
the slices' own scan pins: each slice's ``scan_out[1]`` read 324 to 373 ps of slew from the
slice's view at almost no load. The slice drove that pin from its strong output buffer, but the
buffer stood where the placer had put it, up to 100 um from the pin at the slice's north edge,
so the slice's own wire set the slew. The ECO had also taken the input buffer off
``rst_core_n``.

Run 15
------

Three changes went into run 15. The slice moves each output port buffer onto its pin after
placement (``flow/scripts/place_repair.tcl``). The ECO keeps the ports' buffers, routes a round
for any gain, and makes up to six rounds.

========================================  ==================  ==================
Figure                                    Run 14 after ECO    Run 15 after ECO
========================================  ==================  ==================
Slice: SS setup, FF hold (final report)   +33.2, +13.9 ps     +31.5, +14.2 ps
Top before the ECO: SS setup              -110.6 ps           -103.3 ps
Top ECO: kept rounds                      3 of 6              4 of 6
Final report, SS setup and hold           -6.9, +28.9 ps      +13.8, +15.1 ps
Final report, FF hold                     +14.0 ps            +8.6 ps
Slew and capacitance violations           14 (ECO's count)    0
Cells without fill and taps               48,012              49,060
========================================  ==================  ==================

The ECO of run 15 gained -47.0 to -0.5 ps over its first three rounds and +14.9 ps in the
fourth. The fifth round was undone because its route left violations, and the sixth for too
little gain. ``signoff run signoff/ren_top.toml --only slack,electrical,clocks``
(``build/signoff_timing_ren_top``) then passed slack and electrical. The only failures it gave
were the pending rows for the top's slack and slew, which nothing failed under any more, and
both rows were removed.

Both levels reproduce. A rerun of the slice from the same inputs gave the final report of
route 3 to the tenth of a picosecond, and the top's run 14, made twice, gave -110.6 ps both
times.

Left open
---------

- Flat timing (``make flat-timing``) reads -19.75 ps of setup at SS in ``func`` on one
  endpoint, from ``u_dispatch.main_slot_body[0][10]`` to the port ``scan_out[3]``. Flat, the
  mean clock arrival that the port budgets count from lies on a register inside ``u_slice1``,
  341 ps after the edge, so the output budget is tighter than the one that the top's own
  sign-off reads. Every other mode and corner meets, with +5.43 ps of hold at FF.
- The global route overflows by 1,508 tracks on the derated capacity, against 83 in run 12,
  and the router needed about 12 rounds to clear the column. Every edge over the derated
  capacity still had free tracks.

Whole sign-off
--------------

Both levels were signed off whole on the layouts of run 15 (``signoff run ... -j 6 --record``
for the slice, ``-j 8`` for the top), the slice first.

==========================  =======================================  ====================================
Figure                      ``ren_slice`` (``build/signoff_slice``)  ``ren_top`` (``build/signoff_top``)
==========================  =======================================  ====================================
Verdict                     SIGNOFF PASS, 27 checks                  SIGNOFF FAIL, 26 checks passed
Failed checks               none                                     equiv, rtl, ir
Setup, worst of all         +41.8 ps (SS)                            +13.8 ps (SS)
Hold, worst of all          +13.7 ps (FF)                            +4.9 ps (FF)
Clock skew, slew            28.2 ps, 31.9 ps                         59.3 ps, 35.0 ps
Power                       24.77 mW                                 231.3 mW (slices 198.2 mW)
Static IR drop              0.87%                                    7.28% (VSS), 6.95% (VDD)
Mutants, all and control    96.7%, 90%                               93.3%, 100%
Lines, branches covered     98.8%, 97.3%                             99.4%, 97.8%
DRC, LVS                    pass                                     pass
Time                        34 min                                   68 min
==========================  =======================================  ====================================

The top's equivalence and RTL checks failed on the same cause: the RTL ties each slice's
``scan_in`` low, and the stitched chains drive those pins in the layout, so 16 macro inputs
differed and 71 registers fed by the slices were left undecided. With ``scan_en`` at 0 no slice
reads them, and the ``[[inserted]]`` entry now holds ``u_slice*/scan_in*`` at 0. Both checks
then passed in a run of their own (``--only rtl,equiv``, ``build/signoff_top_rtl``). A crossing
entry for the resets in shift mode matched no crossing and was removed before the run.

The IR analysis draws each slice's whole current, about 35 mA, at one node on the middle M5
strap of the slice's abstract, which is 0.12 um wide at 0.463 ohm a square. That node reads
48.7 mV on VDD and 51.0 mV on VSS in every slice. Away from those nodes, the drop that the same
run reads at the top's own cells is 14.95 mV (2.14%) on VDD, at (274.4, 116.4) um, and
14.27 mV (2.04%) on VSS, at (308.0, 39.4) um, both in the allocation column. Even there the top
misses its share of 2.0% by a small amount, so the row in signoff/pending is kept open for the
grid rather than for the analysis: more M8 and M9 metal over the column, and slice straps that
take the current in more than one place, are the next steps. No layout change was made for it.

A second whole run of the top, with the hold of the slices' scan inputs in the configuration
(``signoff run signoff/ren_top.toml -j 8 --record``, ``build/signoff_top2``, 69 min), gave
SIGNOFF OPEN: 28 checks passed, equivalence and RTL among them, and only IR drop, which is
listed in signoff/pending, stayed open with the same figures. Every figure that both runs
measured came out the same, but for the bench's simulation time (29.9 s and 30.1 s).
