Route 24: capacitance measured by layer; the slice's rebuild stopped at global route
=====================================================================================

Route 23's check of the layer R and C failed at the top, where the least-squares fit of each
net's total capacitance over its wire by layer moved the top's M2 and M3 in opposite directions
from route to route (M3 0.1548, 0.1459 and 0.1591 fF/um on routes 21, 22 and 23). This record
covers the fourth attempt: C measured by layer from the extractor's own segments, the rebuild of
both levels on it (route 24), why that rebuild was stopped, and the runs that looked for the
cause. Every run here was made on 2026-12-21 at a pinned thread count; the layout runs are
clean clones of the commit named.

Measuring C by layer (commit d796fc1)
-------------------------------------

``tests/targets/rc_data.tcl`` now extracts without merging wire segments (``-max_res 0``) and
writes each signal net's extracted capacitance, ground and coupling, by the layer of the segment
that carries it. ``tests/targets/layer_rc_fit.py`` takes a layer's C as that capacitance summed
over a level's nets and divided by their routed length on the layer, and fails when a net's
layers do not add up to its SPEF total within 0.1%. R is still fitted by least squares over wire
and cuts. The extractor gives the cuts no capacitance (0.0 fF on every cut layer at both levels).

Why: 97% of the fitted nets route on both M2 and M3 (56,834 and 57,563 of 58,321 on route 23),
and their pin access carries capacitance with no routed length, so the regression's M2 and M3
are nearly collinear and absorb that capacitance in whatever proportion the routing gives. Its
rms residual is 20.5% (slice) and 22.2% (top) of the mean net capacitance.

Stability. The same extraction was run on route 22's stored final DEFs, outside the check (a
scratch script with the same extraction call, without the set-up's via resistance, which changes
no capacitance; the top read with route 23's slice abstract). Measured C in fF/um:

=====  ==============  ==============  =====  ==============  ==============  =====
Layer  Slice route 22  Slice route 23  Move   Top route 22    Top route 23    Move
=====  ==============  ==============  =====  ==============  ==============  =====
M2     0.2097          0.2049          -2.3%  0.1832          0.1794          -2.1%
M3     0.1838          0.1798          -2.2%  0.1650          0.1659          +0.5%
M4     0.2149          0.2122          -1.3%  0.2124          0.2177          +2.5%
M5     0.2090          0.2063          -1.3%  0.1953          0.1975          +1.1%
M6     none            none                   0.1908          0.1979          +3.7%
M7     none            none                   0.1873          0.1916          +2.3%
=====  ==============  ==============  =====  ==============  ==============  =====

The regression moved by up to 9% between the same routes.

Check on route 23. ``make check-layer-rc`` with the new scripts, run in the release clone on
route 23's layouts (byte for byte those of the record run at 3213776), failed against the values
that route 23 used (route 22's regression): slice M2 +24.8%, M4 -7.3%; top M3 -12.1%, M4
+11.3%, M6 -11.6%, M7 -11.1%; every other layer within 4.2%, R within 0.1%. The full table is in
doc/technology.rst, section Layer R and C.

Seen to fail on a bad input: with one net's M4 capacitance raised by 1% in the slice's layer
table (route 23 data), the script stopped with ``the layers' capacitance of 1 nets does not add
up to their SPEF total, first ['_00013_']``. A net under 1 um of wire (``bc_arch[0]``), which the
fit leaves out, was changed first and did not trip it, as expected.

Route 24 (commit 65c3568), stopped at the slice's global route
---------------------------------------------------------------

Commit 65c3568 took route 23's measured values into the table, and ``make -k -j 2 signoff
SIGNOFF_FLAGS=--record FLOW_THREADS=8`` started in a clean clone. The run was stopped during the
slice's global route, since it was not converging:

======================================  ===================  ===================
Slice figure                            Route 23 (release)   Route 24
======================================  ===================  ===================
Synthesis cells, area                   27,981, 4,260.6 um2  27,832, 4,254.9 um2
Synthesis worst setup slack             +8.9 ps              +12.4 ps
Placement target density (routability)  0.706, 0.706         0.7147, 0.77, 0.8294
Global placement HPWL                   227,021 um           262,677 um
Clock buffers, clock wire               302, 10,898 um       473, 13,182 um
Global route, first routes overflow     16,932 tracks        45,000 tracks
Global route overflow, last round       150 (round 19)       9,147 (last logged)
======================================  ===================  ===================

Runs that looked for the cause
------------------------------

Each is a clean clone of 65c3568 (g and h with one line changed, below) taken through the slice's
placement, clock tree and global route at ``FLOW_THREADS=4``; none was committed. Overflow is on
the derated capacity after the global route's repairs.

====  ======================================================  ==========  ============  =========
Run   Change                                                  HPWL (um)   First routes  Overflow
====  ======================================================  ==========  ============  =========
b     ``-routability_use_grt`` on the global placement        262,677     as route 24   not run
c     ``-routability_max_density 0.75``                       256,153     40,887        7,935
d     b and c together                                        256,153     as c          not run
e     route 23's slice netlist, the measured values           228,311     16,961        135
f     ``GPL_TIMING_DRIVEN=0``                                 241,841     44,732        11,351
g     the scan stitching's first placement sees the pins      254,475     38,057        5,727
h     g on route 23's slice netlist                           227,081     17,911        149
====  ======================================================  ==========  ============  =========

b and d were stopped after placement: the option changed nothing. In g, ``scan_stitch.tcl``
placed the cells without ``-skip_io``, since the slice's pins are placed by its floorplan before
this first placement.

Wirelength-only placements (``global_placement -density 0.706`` alone on each run's
``3_2_place_iop.odb``, no timing or routability mode): the new netlist placed at 241,809 um and
route 23's at 217,500 um. Starting them from a field-major seed (each flop of the register array
at its entry's column, every cell at the mean height of the slice pins within four levels of its
logic, then ``-skip_initial_place``) gave 240,728 and 215,451 um.

What the layouts show. The slice holds 44 register entries (``g_reg[0]`` to ``g_reg[43]``, 2,244
flops). On route 23's netlist each entry's cells spread over most of the height (median
interquartile span 70 um of the 130 um die), with the entries' centres within x 10 to 35 um and
y 69 to 75 um: the copies of each field lie in a band beside the slice pins of that field. On the
new netlist the entries are compact (median span 38 to 41 um) and their centres scattered
(y 39 to 94 um), so the fields' broadcast nets run up and down across the array: nets over 40 um
rose from 1,055 (55,458 um) to 1,847 (107,365 um), and the vertical layers overflowed (M3 4,063
and M5 3,174 tracks in run c) in a band from y 70 to 110 um. In the wirelength-only placements
every field's own nets are longer on the new netlist (``succ`` 8,572 um against 4,265, ``arch``
7,262 against 4,732). The netlists themselves are close: 128,540 against 129,425 cell pins, 4.62
and 4.63 pins a cell.

With the flops held where route 23's global placement put them (its ``3_3_place_gp``), a
wirelength-only placement of the rest gave 227,830 um on route 23's netlist and 284,126 um on
the new one with the 2,244 register-array flops held (282,367 um with all 3,644 held), so the new
netlist's logic does not fit route 23's arrangement either. Counting for each logic cell the
register entries that it reaches within four levels, the netlists are alike (one entry: 9,711
and 9,604 cells; 5 or more entries: 329 and 397 cells).

Reading: which arrangement the placer reaches depends on the netlist, not on the layer values
(run e), on the timing or routability modes (runs b, c, f) or on the scan stitching (runs g, h);
a wirelength-only placement already reaches it. What in the new netlist tips the placer was not
found, and since route 23's flop positions do not help the new netlist, a placement guide for the
register array alone may not serve either; the next step is to compare the two netlists' logic
between the broadcast pins and the register fields.

Action: the table went back to route 22's fit (commit bfe4fc9), so the committed flow builds
route 23's layouts and CI runs on them. The measured-C check stays.

Correction (2026-12-22, runs/route28.rst): every database of the new netlist from the flow after
its first placement carries scan chains stitched in the new netlist's own arrangement, so in the
run with route 23's flop positions held the chains crossed the held flops; the reading that the new
netlist's logic does not fit route 23's arrangement does not stand. Started in that arrangement
without chains, the new netlist kept it within 2% of route 23's netlist's wire, and the cause is
the placer reaching one of two arrangements of the register array, which the chains then hold;
a guide for the array's fields now starts the first placement (commit 91440b9).

Stage slacks of route 23 with the measured values
--------------------------------------------------

``tests/targets/stage_wns.tcl`` on route 23's own databases (release clone), with the measured
values in place of the set-up's (worst ``core_clk`` setup slack at SS, ps):

=========  ===============  ===============  ===============  ===============
Stage      Slice, route 22  Slice, measured  Top, route 22    Top, measured
           fit                               fit
=========  ===============  ===============  ===============  ===============
place      +98.0            +103.4           -41.7            -62.8
cts        +43.9            +45.1            +25.8            +21.9
grt        +24.1            +24.8            -41.0            -63.1
=========  ===============  ===============  ===============  ===============

Sign-off setup slack of route 23: slice +57.6 ps, top +38.5 ps. The measured values would make
the top's placement and global-route estimates 21 to 22 ps more pessimistic, and the slice's
placement optimism 45.8 ps against its 44 ps margin. The top's estimate gap (item under
weaknesses in the README) does not come from layer C being too high.

Where the top's estimates before routing lose their slack
---------------------------------------------------------

On route 23 the top's global-route stage reads -41.0 ps and its routed layout +32.3 ps before
the ECO. Timed again on its own databases (``5_1_grt`` with the set-up's values of route 23 and
global-route estimates, ``6_final`` with its SPEF; worst ``core_clk`` setup path at SS):

- The stage's worst slack is one endpoint, ``u_commit_map.u_lane_gate.u_icg/ENA`` (-41.0 ps);
  the next reads +20.7 ps. Routed, the same endpoint reads +66.7 ps.
- Its path starts in ``u_slice1`` (``lookup_valid[0]``). At global route the clock reaches
  ``u_slice1/clk`` at 238.0 ps; routed it reaches the slices at 169.0 to 184.9 ps. The trunk
  nets read more capacitance estimated than extracted: ``clknet_0_core_clk`` 44.6 against
  30.4 fF, the next levels 30.1 against 19.2 and 45.3 against 32.9 fF. Over the top's 475 clock
  nets the estimate is 16% above the extraction (6,346 against 5,464 fF); the leaf nets read
  +8%, the upper levels of the tree +23% to +85%. The trunks are routed with the tree's
  non-default rule (double spacing), while the estimate takes each layer's value for
  signal wires.
- The data path from ``u_slice1/lookup_valid[0]`` takes 602.5 ps estimated (588.8 ps with the
  extraction rules, below) against 496.1 ps routed; its long nets read about 25% more capacitance estimated (rebuffer34151: 26.4 against
  19.6 fF; the last net into the gate 25.8 against 21.5 fF). The global routes are 11.7% longer
  than the detailed routes over the whole top (1,802,786 against 1,613,670 um).

With the extraction rules in force for the estimates (``set_extraction_rules_file`` with the
kit's ``rcx_patterns.rules`` before each ``estimate_parasitics``, in a copy of
``tests/targets/stage_wns.tcl``), the same databases read:

=========  ==============  ==============  ==============  ==============
Stage      Slice, set-up   Slice, rules    Top, set-up     Top, rules
=========  ==============  ==============  ==============  ==============
place      +98.0           +95.5           -41.7           -102.1
cts        +43.9           +39.5           +25.8           -13.8
grt        +24.1           +49.1           -41.0           -13.9
=========  ==============  ==============  ==============  ==============

Under the rules the trunk's estimate matches the extraction (``clknet_0_core_clk`` 29.4 fF; the
gate's clock at 1,182.9 ps against 1,184.0 routed), and the top's global-route stage gains
27 ps, but its placement and CTS stages read 39 to 60 ps worse. The remaining pessimism at global
route is the data nets' length. Neither change was taken into the flow.

Other runs
----------

- IR drop, row ``ren_top:ir``: ``signoff run signoff/ren_top.toml --only ir -j 4`` on route
  23's top again gave 2.065% on VSS at u_slice0 (31.796, 93.008 um), 14.5 mV, with signoff
  1.6d; the row stays 'tool:'.
- Slice global-route overflow of route 23 (187 tracks before detailed routing): of the 169
  congested edges in its final report, 155 lie between y 80 and 120 um, where the slice's area
  pins are densest (205 of its 805 pins between y 80 and 100 um) and beside the checkpoint
  macros' pin edges (tightest at (8.0, 96.9) um, below the west macro's corner). Spreading that
  band would change both levels' pin plans; not done.
