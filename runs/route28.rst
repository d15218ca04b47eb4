Route 28: the slice on its measured capacitance, with a register-array guide
=============================================================================

Route 24 took the slice's capacitance measured by layer and stopped at global route, because its
new netlist placed the register array in another arrangement (runs/route24.rst). This record
gives the cause, found on 2026-12-22, the guide that removes it (commit 91440b9), the repair of the
top's input-port hold that flat timing missed on route 26 (commits 412decb and 1b303bd), and
route 28, the layout of commit 66819a3 with both levels on measured values.

The cause: two arrangements of the register array
-------------------------------------------------

Each run below is a scratch session on a floorplanned slice (``2_floorplan.odb``: cells
unplaced, pins placed, no scan chains stitched) of route 23's netlist ("old") or of route 24's
("new", from run c of runs/route24.rst), with ``global_placement -density 0.706`` alone (no
timing or routability mode), on 4 threads. HPWL is the placer's final figure.

=========================================================  ===========  ===========
Run                                                        Old netlist  New netlist
=========================================================  ===========  ===========
Placed from the middle                                     209,182 um   230,097 um
Flops started where the old netlist's placement put them,  220,265 um   225,049 um
other cells at the mean of their neighbours, then
``-incremental``
=========================================================  ===========  ===========

From the middle, the new netlist's ``arch`` and ``succ`` fields came to rest at y 45 to 61 um
(median 52.5 and 55.3 um), beside the write data and away from the cells that read them (median
y 103.8 um); on the old netlist they lay at y 112 and 87 um, beside their readers. Their read
nets (each flop's QN and its 9 readers) took 30,978 um against 20,876 um. The netlists are close
(the same cone kinds behind each field's D pin, the same fan-outs), and started in the old
arrangement the new netlist keeps it, 2% above the old netlist started alike. So the new
netlist is not harder to place: the placer, started from the middle, reaches one of two
arrangements by small changes of the netlist.

The scan chains then hold the arrangement. The flow stitches them by location after its first
placement, and its global placement starts again from the middle with the chains in the netlist.
With a chain stitched in the old arrangement, a placement of the new netlist from the middle came
back to it (``arch`` at y 110 um, ``succ`` at y 85 um; 227,042 um with the chains). A chain in
the order of the fields' names (field, entry, bit) did not (243,616 um), so what the chains carry
is the two-dimensional arrangement, not the grouping by field.

Correction to runs/route24.rst: its run that held route 23's flop positions and placed the new
netlist's other cells (284,126 um) used the new netlist's ``3_2_place_iop.odb``, whose chains
were already stitched in the new netlist's own arrangement, so its chains ran across the held
flops; the reading drawn from it, that the new netlist's logic does not fit route 23's
arrangement, does not stand.

The guide (commit 91440b9)
--------------------------

``flow/ren_slice/array_guide.tcl`` gives each field of the register array
(``g_reg[*].u_register.FIELD[*]``) its flops' median position in route 23's global placement;
``make array-guide`` writes it with ``flow/scripts/array_guide.tcl``, which fails on a database
whose array flops are not placed (seen on route 23's ``2_floorplan.odb``: "1892 register-array
flops are not placed"). The scan stitching's first placement starts those flops at their field's
centre and places the rest around them with ``-incremental`` (the floorplan has placed the
pins), and stitches the chains from there; the flow's global placement is unchanged.

Same scratch sessions, with the first placement from the guide, then the chains, then a placement
from the middle: old netlist 223,001 um (216,765 um without the guide), new netlist 227,217 um
(236,884 um without). In the flow (a clone of 91440b9's changes with route 23's measured slice
values, 4 threads): global placement 233,067 um (route 24: 262,677 um), global route 57 tracks
over the derated capacity (route 24: 9,147; route 23: 187), slack at global route +31.4 ps;
routed +52.5 ps SS setup, 13.9 ps FF hold (route 23: +54.0 and 12.6 ps), 0 router violations.
Its extraction read the slice's C within 0.6% of the measured values that it was built with
(M2 -0.1%, M3 -0.1%, M4 -0.6%, M5 +0.4%).

Input-port hold against the whole unit's mean (commits 412decb, 1b303bd)
------------------------------------------------------------------------

Flat timing failed hold on route 26 at ``dec_group[165]`` (-9.25 ps SS, -3.72 ps FF) where the
top met it. The SDC counts each port's budget from the register nearest the mean clock arrival of
the registers that the session sees. In the top's sessions those are the top's own; flat timing
also sees the 29,168 registers inside the eight slices, which the clock reaches earlier, so it
counted from ``u_slice6/g_reg[8].u_register.arch_old[1]`` at 327.3 ps (SS, early) where the top
counted from ``u_station_west.reg_q[103]`` at 362.4 ps: 35.1 ps earlier at SS and 15.8 ps at FF
(202.0 against 217.8 ps).

The slice's views now come with its register count and their mean arrival from its clock pin
(route 23's slice: 3,646 registers, 167.9 ps at SS, 100.6 ps at FF), and the top's routed repair
works out the unit's mean from them and the top's registers. On route 25's routed top before its
repair: top registers 392.9 ps (SS) and 229.5 ps (FF), the unit 354.4 and 219.0 ps. Every top
register was reached after the unit's mean at SS, so no register serves as it stands; the repair
gives each of the 444 input ports with a minimum delay on ``core_clk`` a second one from the top
register whose gaps to the unit's mean are most nearly equal at the two corners, less the middle
of the gaps. On route 25 that register lay within 9.5 ps of the unit's mean at both corners
(after it at SS, before it at FF), and 219 endpoints stood under the 8 ps hold margin at FF for
the repair, against none. Timing from the unit's mean at SS instead (19 ps early at FF) left 569.
The remaining 9.5 ps at SS stays a weakness: flat timing may read down to 1.5 ps under zero on a
port path that only SS binds.

With the fast corner's file replaced by one that holds only ``registers x`` (route 25's routed
top), the repair stopped with "no register count and mean arrival in .../bad.arrival" and exit
1, after working out the unit's mean at SS.

Before it went into the flow, the repair with this reference ran on the routed top of an
experiment (route 26's top values, route 23's slice, 4 threads, not committed): the reference
lay within 5.4 ps of the unit's mean at both corners, and the repair ended at +17.8 ps SS setup
and 8.2 ps FF hold with 20 cells more than without it (+10.3 ps and 8.5 ps there), with no
router marker left.

Route 28 (commit 66819a3)
-------------------------

A clean clone of 66819a3 ran ``make -k -j 2 signoff SIGNOFF_FLAGS=--record FLOW_THREADS=8`` on
2026-12-22 (00:51 to 02:07). The slice takes its C measured by layer on route 23 and the guide;
the top takes its C measured on route 26. The make ended with exit 2, as it must while the top's
sign-off is not a pass: the top's sign-off gave SIGNOFF OPEN on ``ir`` alone (its 'tool:' row),
the Makefile then ran the own checks, and every one passed.

Layout
~~~~~~

=======================================  ==================  ==================  ==================  ==================
Figure (flow's reports)                  Slice, route 23     Slice, route 28     Top, route 25       Top, route 28
=======================================  ==================  ==================  ==================  ==================
Synthesis cells, worst setup slack       27,981, +8.9 ps     27,832, +12.4 ps    27,344, -40.0 ps    27,161, -25.1 ps
Global placement HPWL                    227,021 um          233,067 um
Placement, SS setup (check's timing)     +98.0 ps            +95.0 ps            -23.5 ps            +7.2 ps
After CTS repair, SS setup               +43.9 ps            +33.1 ps            +29.0 ps            +32.5 ps
Global route, after its repair           +24.1 ps            +31.2 ps            -48.1 ps            -31.0 ps
Global route overflow (derated)          187 tracks          57 tracks           50 tracks           6 tracks
Routed (before any ECO), SS setup,       +54.0 ps, 12.6 ps   +52.5 ps, 13.9 ps   +28.8 ps, 5.5 ps    +8.0 ps, 7.7 ps
FF hold
After the top's ECO, SS setup, FF hold                                           +29.2 ps, 11.5 ps   +5.2 ps, 8.3 ps
Cells (no fill or taps)                  34,705              34,752              49,396              48,415
Router violations                        0                   0                   0                   0
=======================================  ==================  ==================  ==================  ==================

The slice's netlist is route 24's (27,832 cells); with the guide it places as route 23's did,
with less overflow. The top's ECO read +14.0 ps before and +11.2 ps after on its own extraction,
with FF hold from 3.7 ps (the input ports timed from the unit's mean, reference within 0.4 ps of
it at both corners) to 8.3 ps; the flow's final report reads +8.0 and +5.2 ps.

Sign-off
~~~~~~~~

``signoff run --record``: slice SIGNOFF PASS, 27 passed: setup +55.5 ps (SS), hold +12.8 ps
(FF), clock skew 22.7 ps, clock slew 40.7 ps, IR 0.828%, power 24.80 mW, DRC 0 judged markers,
LVS pass, mutants 96.7% and 90%, lines and branches 98.8% and 97.3%. Top SIGNOFF OPEN, 27
passed, open ``ir``: setup +21.7 ps (SS), hold +7.4 ps (FF), clock skew 55.2 ps, clock slew
33.2 ps, power 232.13 mW, wire 1,610,147 um, die 96,488.7 um2 (602.64 x 160.11 um), DRC 0
judged markers on 208 of 1,037 windows, LVS pass, mutants 93.3% and 95%, lines and branches
99.5% and 98.1%. IR drop: 1.967% VDD at ``u_slice7`` (within 2.0%) and 2.082% (14.6 mV) VSS at
``u_slice0``'s terminal node, the row that stays 'tool:'. The same row, run alone again on route
25's top at the start of the day (``signoff run signoff/ren_top.toml --only ir``, signoff 1.6d),
read 2.065% on VSS as before. runs/signoff.csv holds the recorded figures.

Excerpts of the two sign-off runs' output (lines as printed; the pending text cut short):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 419 s
   PASS  ir           2 of 2 items passed, 1482 s
   PASS  drc          3 of 3 items passed, 1595 s
   SIGNOFF PASS ren_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        36 of 36 items passed, 340 s
   PASS  lvs          7 of 7 items passed, 1108 s
   OPEN  ir           1 of 2 items passed, 1132 s
           fail drop/VSS: 2.0821 % (at most 2), 14.6 mV at u_slice0 (31.796, 93.008) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 2291 s
   SIGNOFF OPEN ren_top (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` reads N/A in a clone outside the project's folder, which has no lock to compare.

Own checks (the same clone)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================================  ===============================================
Check                                   Route 28
======================================  ===============================================
scan-shift                              pass, every chain of both levels
flat-timing                             pass: func SS setup +12.83 ps, hold +14.29 ps;
                                        FF hold +8.27 ps; shift hold as func
check-utilization                       pass, 61.8%
check-channels                          pass, 10.8 um
check-slvt-<level>                      pass, slice 2.85%, top 20.26%
check-layer-rc                          pass, below
check-stage-margins-ren_slice           pass: optimism +39.4, -22.4 and -24.3 ps against
                                        44, 21 and 10 ps
check-stage-margins-ren_top             pass: optimism -14.6, +10.8 and -52.7 ps against
                                        44, 21 and 10 ps
check-ir-share                          pass: own cells 0.848% VDD, 0.910% VSS
======================================  ===============================================

Layer R and C on route 28 (C in fF/um; used is what the level was built with; nets are the
fitted nets with wire on the layer):

=====  ========  ========  =======  =========  ======  ========  ========  =======  =========  ======
Layer  Slice     Slice     Slice    Slice      Slice   Top       Top       Top      Top        Top
       used      measured  miss     wire (um)  nets    used      measured  miss     wire (um)  nets
=====  ========  ========  =======  =========  ======  ========  ========  =======  =========  ======
M2     0.2049    0.2051    -0.1%    42,861     21,907  0.1869    0.1786    +4.6%    179,428    35,574
M3     0.1798    0.1800    -0.1%    81,211     22,179  0.1680    0.1657    +1.4%    185,655    36,102
M4     0.2122    0.2134    -0.6%    67,802     11,860  0.2181    0.2182    -0.1%    277,381    24,852
M5     0.2063    0.2054    +0.4%    63,100     5,814   0.1953    0.1963    -0.5%    208,437    17,798
M6     none      none      none     0          0       0.1929    0.1971    -2.1%    370,735    13,240
M7     none      none      none     0          0       0.1863    0.1898    -1.9%    366,437    10,429
=====  ========  ========  =======  =========  ======  ========  ========  =======  =========  ======

R is within 0.1% everywhere. The measurement rests on 22,415 of the slice's 36,766 routed signal
nets and 36,576 of the top's 49,804 (clock nets and nets under 1 um left out). The slice holds within 0.6% of the values measured on route 23, as its layout
now keeps route 23's arrangement. The top's M2 is the nearest to the bar (+4.6%): the top's M2
wire fell from 190,448 um (route 27) to 179,428 um with the new slice, and its C per um with it.

Result
~~~~~~

Route 28 passes ``check-layer-rc`` at both levels for the first time, with every other own check,
the slice's sign-off and the top's sign-off but its 'tool:' IR row. It gives back slack at the
top: sign-off setup +21.7 ps against route 25's +40.6 ps, hold +7.4 ps against +11.4 ps. The
top's global-route stage reads 52.7 ps below the sign-off (route 25: 88.7 ps).
