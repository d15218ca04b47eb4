Top static IR drop and the slice's supply interface
===================================================

The top's second whole sign-off on route 15 read 6.95% of drop on VDD and 7.28% on VSS, against
the specification's 2.0% for the top. This record covers where that drop came from, the probes
on the routed top that chose the new grid, and what the new grid costs.

Where each slice's current enters the top
-----------------------------------------

The analysis's own output (``ir/VDD.voltage.csv`` and ``ir/VDD.current.csv`` of
``build/signoff_top2``) was read node by node. Each slice's whole power (24.8 mW, about 35 mA)
is drawn at one terminal node in the middle of the slice, at (x, 93.02 um) for every slice, and
that node reaches the middle row of every M5 supply strap of the slice's abstract. From there
the current runs along the straps to the nearest M6 crossing and up through the V5 cuts.

=====================================================  ===========================================
Figure on route 15 (VDD)                               Value
=====================================================  ===========================================
Worst node, ``u_slice7``'s terminal                    0.6513 V (6.95%)
Worst node of the top's own cells                      0.6850 V (2.14%), in the allocation column
Current through V5 into the top's M6, ``u_slice0``     35.3 mA over 11 straps, 2.5 to 4.0 mA a strap
Largest single V5 array, ``u_slice0``                  2.75 mA
M5 strap width, slice                                  0.12 um (0.463 ohm a square in the analysis)
Distance from the middle row to the nearest M6 pair    2.08 um below, 8.72 um above
=====================================================  ===========================================

About 15 mV of the 49 mV fell along 2.1 um of 0.12 um strap, about 9 mV in the few cuts of each
V5 array, and the rest in the top's M6 to M9 and in the bumps' own straps.

Probes
------

Each probe read the routed database of route 15 as the sign-off had written it, removed the
supply wires, drew the grid again with pdngen, widened the slice's M5 supply pins in the
abstract where stated (VDD and VSS then 2.7 um apart), and ran the sign-off's own IR script on
it with the same instance power and bump sources. The unchanged grid reproduced the sign-off's
6.95% exactly. Widths and pitches are in um, with each layer's metal share in brackets; M9 was
1.6 at 21.6 (15%) in every probe, since the bump sources sit on it.

======  ============  ===========  ===========  ============  ===========  =============  =============
Probe   Slice M5      Top M5       Top M6       Top M7        Top M8       VDD            VSS
======  ============  ===========  ===========  ============  ===========  =============  =============
v0      0.12 (4%)     0.12 @ 5.4   0.288 @      0.544 @       1.6 @ 21.6   6.95%          
                                   10.8 (5%)    10.8 (10%)    (15%)
v2      0.12          0.12         0.288 @ 5.4  0.544 @ 10.8  1.6 @ 21.6   5.70%
w1      0.12          0.216        0.576 @ 5.4  1.088 @ 10.8  2.0 @ 10.8   3.66%          2.65%
w7      0.312 (12%)   0.216        0.576 @ 5.4  1.088 @ 10.8  2.0 @ 10.8   2.07%          1.96%
w8      0.408 (15%)   0.216        0.576 @ 5.4  1.088 @ 10.8  2.0 @ 10.8   1.80%          1.79%
w2      0.504 (19%)   0.216        0.576 @ 5.4  1.088 @ 10.8  2.0 @ 10.8   2.12%          2.05%
w9      0.408         0.216        0.576 @ 5.4  0.544 @ 5.4   1.6 @ 10.8   1.78%          1.94%
w10     0.408         0.216        0.576 @ 5.4  0.544 @ 5.4   2.0 @ 10.8   1.67%          1.70%
b       0.408         0.216        0.576 @      0.544 @ 5.4   2.0 @ 10.8   2.01%          1.98%
                                   10.8
a       0.408         0.216 (8%)   0.288 @ 5.4  0.544 @ 5.4   2.0 @ 10.8   1.83%          1.84%
                                   (11%)        (20%)         (37%)
======  ============  ===========  ===========  ============  ===========  =============  =============

With grid *a* the worst node of the top's own cells read 0.6941 V (0.85%). The figures do not
fall steadily with the strap width (w2 against w8), because the drop at each slice's terminal
depends on where the M6 pairs fall against the slices' middle row, where the analysis draws the
current.

M6 at 0.576 um every 5.4 um (w8, w10) was not taken: the slice's area pins must sit under free
M6 tracks of the top between its strap pairs, and with that grid the slice's floorplan found
1,281 free tracks for 1,460 pin shares. Grid *a* leaves enough. A first probe series widened the
slice's pins in place, so that VDD and VSS overlapped from 0.2 um on; its figures were discarded.

The grid taken
--------------

Grid *a* went into ``flow/ren_slice/pdn.tcl`` and ``flow/ren_top/pdn.tcl`` (commit 734b410).
The first slice run with it (route 16a) left 18 M5 spacing violations between area pins and the
straps, and 2,617 tracks of global-route overflow over the derated capacity, because the pin
placement took each strap's offset as its edge where the grid centres the strap on it, and the
full-width M2 to M5 via arrays took M3 and M4 tracks. With a keep-out centred on each strap and
via arrays two cuts wide, the slice routed clean (route 16c).

==================================  ==============  ==============  ==============  ==============
Slice figure (final report)         route 4         route 16a       route 16b       route 16c
==================================  ==============  ==============  ==============  ==============
Via arrays M2 to M5                 full width      full width      two cuts        two cuts
Pin keep-out about each strap       pair, edge      pair, edge      pair, edge      each, centred
Global route overflow (derated)     248 tracks      2,617 tracks    744 tracks      725 tracks
Router violations                   0               18              18              0
SS setup, FF hold (ps)              +31.5, +14.2    +18.1, +13.6    +35.6, +9.7     +26.0, +13.9
==================================  ==============  ==============  ==============  ==============

Route 16b and 16c were synthesized again, because synthesis now times with the fitted layer RC.
The sign-off's figures on the new grid follow in *Route 16*.
