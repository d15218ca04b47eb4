Route 16 to 19: fitted RC, stage margins, a wider supply interface and column
=============================================================================

Route 15 closed the top's timing only by a large ECO (-103.3 ps before it), with 1,508 tracks
of global-route overflow, an IR drop of 7.28%, and the kit's layer R and C in every estimate.
Routes 16 to 19 took these changes together (commits d1daaf4 to 8f59cfd):

- The technology set-up takes the layer R and C fitted on route 15's routed nets for M2 to M7,
  and the wire values before routing from them (doc/technology.rst, *Layer R and C*).
- Each stage's setup repair closes to a margin derived from route 15 (placement 10, CTS 18,
  global route 10 ps), and the top now repairs on its global routes (``grt_repair.tcl``).
- The supply interface of runs/top_ir.rst: slice straps of 0.408 um, the top's M6 and M7 every
  5.4 um, M8 of 2 um every 10.8 um.
- The allocation column at 44% utilization, 56.6 um wide (die 602.64 x 160.11 um, 96,489 um2).
- Every scan chain ends on the level's own flop nearest its port.
- The RTL change of 8f59cfd (transfers ignored until ``dec_ready`` first rises after reset).

The top
-------

======================================  ============  ============  ============
Figure                                  Route 15      Route 16      Route 17
======================================  ============  ============  ============
Placement, SS setup (estimate)          -184.0 ps     +54.6 ps      +54.6 ps
After CTS repair, SS setup (estimate)   +21.6 ps      +18.9 ps      +18.9 ps
Global route overflow (derated)         1,508         0             0 (10 after
                                                                    its repair)
Global route repair: setup before,      none          -124.5,       -168.6,
after (estimate)                                      +22.3 ps      -0.1 ps
Design repair on the global routes      none          none          4,400 buffers,
                                                                    2,925 resized
Routed, SS setup before the ECO         -103.3 ps     -2.3 ps       -42.9 ps
Routed, slew over 320 ps before ECO     0             110 pins      48 pins
After the ECO: SS setup, FF hold        +13.8, +8.6   +0.7, +6.9    +1.3, +8.0
After the ECO: slew over 320 ps         0             111 pins      0
Router violations                       0             0             0
======================================  ============  ============  ============

Route 16 predicted its routing to 2.3 ps, but left 111 pins over the slew limit, up to 661 ps,
all on band and column nets of about 200 um between buffers. Placement estimates take one wire
value for every layer (19.06 ohm/um, the fitted layers weighted by their routed wire), and the
router put these nets on M2 (29.7 ohm/um) and M4. Route 17 therefore repairs slew and load on
the global routes, where each net's layers are known, before the setup repair, holding the nets
of the slices' pins, whose wires run over the slices where no buffer can stand. That repair
added 4,400 buffers and cost the global route's estimate 190 ps, which its setup repair took back
to -0.1 ps, but the routed top then read -42.9 ps, and its ECO needed more rounds to end at
+1.3 ps with no slew violation.

The slice
---------

The slice's runs are given in runs/top_ir.rst (route 16a to 16c). Its whole sign-off on route
16c (``build/signoff_slice`` of that run, kept as ``signoff_slice_r16``) failed IR drop alone
among the checks of the layout: 1.2527% on VDD against the slice's 1.0%, at
``clkbuf_leaf_86_clk`` (11.07, 102.87 um). The VDD strap at 10.236 um stood in the halo of the
west checkpoint macro (1.08 to 10.52 um), short of the row ends beside the macro at 10.584 um,
and those rows drew VDD over 5 um of M1 and M2 rail from the strap at 15.636 um. Route 18
moves the straps 0.5 um east, so that no strap stands in either macro's halo. Its ``record``
check also failed, since the figures had moved from runs/signoff.csv; the record is written
again by the final whole run.

Route 18 and 19
---------------

Route 18 took the slice with its straps moved, and the top's flow of route 17. The slice's whole
sign-off passed (SIGNOFF PASS, 28 checks; setup +32.4 ps, hold +13.5 ps, IR drop 0.65%). The
top's whole sign-off (``build/signoff_top18``, stopped in its DRC) failed two checks besides the
open IR drop:

- crossings: the first stage of the register port's request synchronizer fed ``u_slice0``'s scan
  input besides its second stage, since its chain ran on into the slice's segment;
- electrical: 23 scan-enable pins of the register port's counters read 344 ps of slew at SS
  against 320 ps, because the design repair on the global routes left the test ports' nets
  alone under their case analysis.

Route 19 follows each synchronizer's first stage in its chain by its second stage, and lifts the
test ports' case analysis for the repair on the global routes. Flat timing failed hold on route
18 (-6.32 ps at FF on ``release_count_q[5][5]`` to ``inc_releases[7]``) and passes on route 19.

======================================  ============  ============
Top figure (final report)               Route 18      Route 19
======================================  ============  ============
Global route overflow (derated)         3             171
Global route repair, setup after        -28.3 ps      -4.9 ps
Routed, SS setup before the ECO         -5.3 ps       -13.9 ps
After the ECO: SS setup, FF hold        +11.8, +10.9  +2.1, +8.5
Slew over 320 ps after the ECO          0             0
Router violations                       0             0
======================================  ============  ============

Flat timing (``make flat-timing``) on route 19:

======  ======  ==============  =============
Mode    Corner  Setup WNS (ps)  Hold WNS (ps)
======  ======  ==============  =============
func    SS      +10.58          +20.39
func    FF      +202.69         +7.14
shift   SS      +5468.34        +20.39
shift   FF      +5680.54        +7.14
======  ======  ==============  =============

Layer R and C on route 19 (``make check-layer-rc``), against the values fitted on route 15 that
the set-up took: R is within 0.1% on every layer, C misses by -11.6% on M2 and -11.7% on M7
(M3 -1.5%, M4 -2.0%, M5 +1.7%, M6 -4.3%). The capacitance fit follows the routing density (rms
residual 22% of the mean C), and route 15's top was routed with 1,508 tracks of overflow.

Whole sign-off
--------------

The slice of route 18 and the top of route 19 were signed off whole, the slice first
(``signoff run ... --record``, ``-j 12`` and ``-j 15``).

==========================  ===================================  ===================================
Figure                      ``ren_slice``, route 18              ``ren_top``, route 19
==========================  ===================================  ===================================
Verdict                     SIGNOFF PASS, 28 checks              SIGNOFF FAIL, 27 checks passed
Failed or open checks       none                                 drc (failed), ir (open, 'tool:')
Setup, worst of all         +32.4 ps (SS)                        +6.6 ps (SS)
Hold, worst of all          +13.5 ps (FF)                        +7.9 ps (FF)
Clock skew, slew            31.0 ps, 45.0 ps                     61.8 ps, 35.2 ps
Static IR drop              0.65% (VSS)                          1.958% VDD, 2.073% VSS at the slices'
                                                                 terminal nodes; own cells 0.92%, 0.94%
Power                       24.7 mW                              230.6 mW
Mutants caught              96.7%, 90.0%                         93.3%, 95.0%
Lines, branches covered     98.8%, 97.3%                         99.5%, 98.1%
DRC                         pass (36 of 78 windows)              108 markers of M4.W.3 (208 of 1,037
                                                                 windows)
==========================  ===================================  ===================================

The DRC markers lie at the vias that join the checkpoint macros' M4 rails to the slices' 0.408
um M5 straps (``VIA45_1_7``, an M4 pad of 0.408 x 0.096 um), at the pad's 96 nm vertical edges.
The top's check reads the slice's GDS, in which the macros are empty cells, while the slice's own
check takes the macros as their LEF pins, whose 0.096 um rails cover the pads. The stage
margins against these sign-off figures are in signoff/pending: placement reads 33.5 ps (slice)
and 32.5 ps (top) more optimistic than the sign-off, against 10 ps.

Not run: ``make signoff`` from a clean checkout and ``signoff run --release``.
