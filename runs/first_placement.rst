First placement of both levels
==============================

Both levels were floorplanned, given their power grids and scan chains, and placed from the
synthesized netlists with ``REGS_PER_SLICE = 44``: the slice netlist of 28,146 cells and the top
netlist of 27,255 cells of its own logic. The top RTL was being edited during these runs, so the
top netlist is an earlier synthesis of it, kept as it was, with the same ports. The top read the
slice through the views written from the placed slice. Timing is at SS with 5% OCV, the SDC's
uncertainty and ideal clocks, on wires estimated from the placement. Both levels were rebuilt
from their first database in 248 s on 8 threads with::

    make place pictures check-floorplan TOP_NETLIST=<the kept top netlist>

A second run from the first database gave the same DEFs, byte for byte.

Results
-------

=========  =============  ============  ============  ========  ===  ======  =======  =====
Level      Die (um)       Aspect        Utilization   WNS (ps)  TNS  Hold    Cells    SLVT
                                        start/placed  at SS     ps   (ps)    placed
=========  =============  ============  ============  ========  ===  ======  =======  =====
ren_slice  59.6 x 129.9   1:2.18        61.8%/65.6%   +29.9     0    +11.1   31,071   4.1%
ren_top    591.0 x 142.8  4.14:1        83.0% placed  +1.9      0    +11.6   36,886   8.8%
=========  =============  ============  ============  ========  ===  ======  =======  =====

Worst slack is the setup slack of ``report_worst_slack`` after detailed placement, and hold is
with ideal clocks. Cell counts leave out taps. The top's utilization counts the slices.

The slice's worst path runs from the registered flush to the release counter (17 cells, 170 um
of wire). The top's worst path is a scan input: ``scan_in[6]`` on the west edge to
``u_slice7/scan_in[1]`` at the east end, 598 um away. Its worst functional path, +26.6 ps, runs
from one offer queue's count to another's (24 cells, 116 um). The ten worst paths of each level
are in ``build/<level>/place/<level>.paths.summary.txt``.

Scan chains, from ``scan_chains.rpt``:

=========  ===========================================================================
Level      Chain lengths
=========  ===========================================================================
ren_slice  1,822 and 1,822 on ``clk``
ren_top    3,978, 5,744, 3,873, 4,716, 5,706, 3,834 and 5,640 on ``core_clk`` with the
           slices' chains taken in, and 82 on ``reg_clk``
=========  ===========================================================================

The top's chains differ by up to 1,900 flops, because each slice chain of 1,822 flops goes into
one top chain whole.

What failed on the way
----------------------

The first top grid stopped with PDN-0179: the M2 rails under each M6 strap could not be reached
from the M7 straps, because the via stacks would cross the strap of the other net. M5 straps now
tie the rails under the top's own logic (M2 to M5, then M5 to M6), as in the slice, and stop at
the slices' halos.

The cut of the rows around the slices left rows of 8.6 um in the channels between slices, which
the grid could not reach either. The floorplan script now removes these rows and their taps, so
the channels carry routing only.

One run placed a stale netlist: the flow is told that its synthesis outputs are current, so a new
netlist did not reach its database. A new netlist, SDC or hook script now removes the level's
first database, and the flow rebuilds from there.

With each chain started near its scan input, the top missed by 52 ps on
``u_slice7/scan_out[1]`` to ``scan_out[6]``: the slice's own clock-to-output and 600 um of wire
to the west edge. Chains now end at the element nearer their scan output, which moves the long
wire to the input side, where the slice's input has more slack.

=============================================  ==========  ==========
Top, worst setup slack at SS after placement   Before      After
=============================================  ==========  ==========
Chain orientation                              -52.0 ps    +1.9 ps
=============================================  ==========  ==========

Not checked here
----------------

No clock tree was built, so clock latency, skew and the hold of the macro inputs are not yet
known. The fast corner was loaded in placement but is not reported. The power grid was not
analyzed for IR drop. Every top figure rests on the slice views written from the placed slice,
which carry the macro's typical-only timing, so they are estimates.

The early sign-off (``signoff run signoff/<level>.toml --early build/<level>/place/<level>.def``)
gave SIGNOFF PARTIAL at both levels, with lock, placement (taps), sdc, constrained and
exceptions passed and nothing failed.
