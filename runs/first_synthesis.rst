First synthesis and sizing
==========================

Both levels were synthesized at full size as soon as their RTL was in place, from the working
tree on ``800c929``: the slice as committed there, and the top's own modules before they were
committed (the register port and wrappers as committed). The slice was synthesized alone. The top was synthesized with ``ren_slice`` as a
black box, so its count is the top's own logic. Both runs read the SS corner in LVT and SLVT
and time ``core_clk`` at 937 ps from the functional constraints.

Counts
------

``REGS_PER_SLICE`` is the only sizing parameter. The top does not use it, and the top's netlist
at 44 was the same as at 40 (27,263 cells), so only the slice was synthesized at the other
values. Each trial read a copy of the package with the parameter changed, in a build folder of
its own. Cells include the slice's two checkpoint macros and the top's eight slice instances.

=========  ===========  ==========  ========  =============================  =========
Registers  Slice cells  Slice area  Top own   Total, 8 slices and the top    Of 275,000
per slice               (um2)       cells
=========  ===========  ==========  ========  =============================  =========
32         21,540       3,349.5     27,263    199,583                        72.6%
40         25,768       3,949.5     27,263    233,407                        84.9%
44         28,837       4,305.7     27,263    257,959                        93.8%
=========  ===========  ==========  ========  =============================  =========

The total rises by about 6,100 cells for each register added to every slice, so the largest
accepted value, 44, brings the total nearest the estimate of 275,000. It is still 17,000 cells
short, because the top's own logic (27,255 standard cells) is below its estimate of 35,000 and
the range ends at 44. **The chosen value is** ``REGS_PER_SLICE = 44``, which the RTL package
must take before the outline is fixed. The slice at 44 has 3,643 registers, 138 clock gates
and 8.4% SLVT cells, against the limit of 28%.

Timing at 937 ps
----------------

Synthesis reports two slack figures. Its own estimate of the layout (clock tree, wires and port
buffers) called every run met: slice at 32, 40 and 44 by 0, 6 and 2 ps, and the top by 0 ps. The
timing report, which takes the clock as ideal and estimates wires by fan-out alone, gives:

=========================  ========  ========  ==============================================
Run                        WNS (ps)  TNS (ps)  Worst path
=========================  ========  ========  ==============================================
slice, 32                  +27.7     0         ``u_ckpt.oldest`` to a register's ``free_tag``
slice, 40                  -17.2     -73.8     ``commit_reg_q`` to ``u_commit.lookup_succ``
slice, 44                  +11.9     0         ``flush_q`` to ``u_release_count``
top (own logic)            -18.8     -22.7     ``u_recovery.cmt_flush_q`` to a register-port counter
=========================  ========  ========  ==============================================

Every run is within 20 ps of the period, so the clock tree, wires and scan will decide timing.
The longest slice paths run through the count update adders and the commit lookup. At the top
the layout estimate's latest path runs from the checkpoint counter into an offer queue count,
and the timing report's from the registered flush into the register port's flush counter.

Commands
--------

The figures come from the reports beside each netlist (``<level>.cells.txt``,
``<level>.results.txt`` and ``<level>.timing.txt``), made by these commands::

    make synth-ren_slice
    make synth-ren_top
    mkdir -p build/sizing/r44
    sed 's/REGS_PER_SLICE = 40;/REGS_PER_SLICE = 44;/' rtl/ren_pkg.sv > build/sizing/r44/ren_pkg.sv
    make synth-ren_slice SYNTH_PACKAGE=build/sizing/r44/ren_pkg.sv SYNTH_ROOT=build/sizing/r44
    make synth-ren_top SYNTH_PACKAGE=build/sizing/r44/ren_pkg.sv SYNTH_ROOT=build/sizing/r44

The run at 32 is the same with 32 in place of 44.

Not covered
-----------

These counts are before scan, clock tree synthesis and repair, which add cells. The top's RTL
was still changing when it was synthesized, and its count must be taken again from the
committed RTL. No equivalence check was run on these netlists.
