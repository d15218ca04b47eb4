Top clock tree and routing
==========================

The top was taken from its floorplan through the clock tree and global routing with the routed
slice's views (*Slice clock tree, routing and views*), and each run was judged at global routing.
Every run rebuilt the level from its first database on 8 threads with::

    make top-route

The tree builder gives the slices' clock pins the latency of their views, which is about 273 ps at
SS inside a slice. The top's own registers are balanced to the slices' registers, so the top's
tree is about 400 ps deep and the slices' pins are clocked at about 135 ps.

First run: the scan ports and the band
--------------------------------------

After the clock tree the worst setup path ran from a scan input on the west edge straight into the
east end of the die::

    Startpoint: scan_in[6] (input port clocked by core_clk)
    Endpoint: u_slice7 (rising edge-triggered flip-flop clocked by core_clk)
    ...
                            -112.3   slack (VIOLATED)

The port's input delay takes 40% of the period and the slice's own scan input path takes about 290
ps, which leaves too little for 590 um of wire. Since the repair took the target to be out of
reach, it also left the next paths (``u_alloc_buffer`` entries, -73 ps) unrepaired. Every chain
that takes in a slice's chain now begins and ends on one of the top's own flops, chosen nearest its
scan ports, so that the long wire runs between the top's flops and the slices' chain pins have a
whole period.

Global routing of this run overflowed by 832,616 tracks on its first routes and still by 396,543
after 12 rounds, and was stopped. A probe on the same database showed the overflow in two places:
horizontal in the band under the slices, along its whole length, and vertical over the slices
on M7. The slices' LEF blocks M1 to M5 over their outline, so their 803 pins each are reached only
from the band, and every net that leaves the trunk on M6 over a slice needs an M7 drop there.

Band height
-----------

=====  ==============  ========  =====================  ====================  =================
Run    Band, die (um)  Aspect    Setup, hold after the  Overflow, last round   Edges short of
                                 tree (ps)              (tracks)               real tracks
=====  ==============  ========  =====================  ====================  =================
1      8.64,           4.14:1    -112.3, +2.8           396,543 (stopped)     not reached
       591.0 x 142.8
2      17.28,          3.88:1    +11.2, +8.0            115,479                15,169
       588.4 x 151.5
4      25.92,          3.66:1    +5.7, +8.0             19,599                 970
       585.8 x 160.1
6      25.92,          3.66:1    +2.2, +8.1             15,852                 721
       585.8 x 160.1
7      34.56,          3.46:1    +3.5, +8.1             15,170                 495
       583.6 x 168.8
=====  ==============  ========  =====================  ====================  =================

Run 2 also derated M6 and M7 by a tenth in place of a quarter, since they carry no cell pins, and
lowered the top's hold margin to 8 ps. Its overflow lay in the band at every height, mostly on M2
(39,375) and M4 (33,954), with M6 at 34% and M7 at 28% use over the whole die. Run 3 stopped in
scan stitching, because the east chain held no top flop of its own; the chain ends are now taken
from all of the clock's flops. Run 5 resynthesized the top after an RTL change
(``738ae8d``) and kept cells out of the top 8 rows under each slice with a hard blockage, which
stopped detailed placement on the taps in those rows (DPL-0033); run 6 made it soft and spread the
placement further (a density addition of 0.10 in place of 0.20).

In runs 4 and 6 what was left lay in the band near the column and in the rows right under the
slices' edges, mostly on M2 and M4.

Run 7 added another 32 rows, which did not move the overflow much (15,170 against 15,852 tracks)
and took the die to 3.46:1, below the floorplan check's range for the plan's strip of about 4:1
(``make check-floorplan``: ``FAIL die aspect 3.46:1, planned about 4:1``). The floorplan script
is therefore back at 96 rows, and the run 7 database differs from it in the band alone.
What was left lay under slices 3 and 4, next to the column (x from 200 to 380 um), and in the
rows right under the slices' edges (y from 32 to 36 um).

Run 7 let the flow go on with the congestion (``-allow_congestion`` added to the global router's
arguments for this run only; the committed settings stop at global routing while overflow is left).
Its repair on the global route's wires ended at -397.2 ps (TNS -261 ns, 2,196 endpoints), worst
from ``u_slice2/clk`` to ``u_commit_map.lane_succ[24]``: with the band full near the column, the
lookups and the broadcast took long detours. Design repair on those wires inserted 33,306 buffers,
timing repair 11,695 more and hold repair 6,739.

The detailed router gave up after three rounds with 239,785 violations, because 82,260 nets met
in more places than it could part (DRT-9910 and DRT-9984), and the final report then stopped at
extraction on 29,498 shorts (RCX-0577). The database and DEF of this run were written before that
step, and ``doc/images/ren_top_route.png`` is drawn from that DEF: the wires fill the band and
climb only some 20 to 30 um over the slices, while the rest of M6 and M7 over the slices is left
empty. No GDS and no timing views of the top were written, and the top's sign-off
was not run.

The trunk figures of the design review's R9 for this run, with the wire over the slices measured
in the DEF by ``flow/scripts/layer_use.py`` against the length of every track over them:

==========================================  =========================================
Figure                                      Run 7
==========================================  =========================================
Die, aspect ratio                           583.6 x 168.8 um, 3.46:1
Global route overflow, last round           15,170 tracks on 13,580 gcell edges
M6 signal wire over the slices              91,294 um, 9.4% (2.7% over ``u_slice0``,
                                            15.4% over ``u_slice3``)
M7 signal wire over the slices              76,463 um, 7.9%
Router violations                           239,785
==========================================  =========================================

Diagnosis
---------

The band, not the trunk's own width, limits the top. Every one of a slice's 803 pins lies on its
south edge and can be reached only from below, so next to the column the band has to carry the
escapes of slices 3 and 4 as well as the whole trunk to the slices further out, while M6 and M7
over the slices carry under a tenth of their track length. A taller band helped up to 96 rows and
little beyond. The fixes below change the slice, and none was built here:

* Open the slice's LEF over a strip along its south edge, so that its pins can be reached from
  above. A probe on run 7's clock tree database, read from its DEF with a copy of the slice's LEF
  that leaves M3 and M5 open in the bottom 2 um, ended its global route (four congestion rounds)
  at 29,926 tracks with 140 edges short of real tracks, against 495 for run 7 after thirty rounds.
  The slice itself routes M3 and M5 in that strip, so such a LEF needs a routing blockage there in
  the slice first.
* Spread the slice's pins along more of its outline, for example the broadcast inputs on the
  south edge and the lookups and offers on a side edge facing the column.
* Fewer return nets: the lookups' OR-reduction could start inside the slices, which changes the
  slice's ports and so the RTL.
