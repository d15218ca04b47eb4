Constraints and technology set-up
=================================

Piombino-REN is timed at two levels. ``ren_slice`` is hardened once and placed eight times, and
``ren_top`` holds the rename pipeline, the register port and the eight slices. Each level has
one constraint file per mode under ``constraints/``, in picoseconds and femtofarads. Times in
the sign-off configuration stay in nanoseconds.

Clocks and modes
----------------

=========  =========  ===========  ==============================================
Clock      ``func``   ``shift``    Source
=========  =========  ===========  ==============================================
core_clk   937 ps     10 ns        port ``core_clk`` (``clk`` on the slice)
reg_clk    4000 ps    10 ns        port ``reg_clk``, top only
=========  =========  ===========  ==============================================

In ``func`` the test inputs ``scan_en`` and ``scan_mode`` are held at 0 by case analysis, and
in ``shift`` both are held at 1. Every clock carries an uncertainty of 28 ps for setup and 8 ps
for hold in both modes. Cells and nets are derated by 5%, early and late. The checkpoint macro
``fakeregfile_64x64`` has a typical view only, so its cell delays carry 10% instead, and every
timing figure that rests on it is an estimate.

Inputs are driven by ``BUFx4_ASAP7_75t_L`` and every output drives 4 fF. The slice files leave
out the driver when ``timing_view`` is set to 1, because a timing view written with a driver
carries that driver's delay into every arc.

Port budgets
------------

Every budget counts from the mean clock arrival at the level's own registers. The files source
the sign-off's ``sdc.tcl`` and give each delay through ``at_mean_arrival``, so that after clock
tree synthesis the flow must set ``::clock_tree_built`` to 1 and read the file again. All
minimum delays are 0.

===================================================  ========  =============  =============
Top ports                                            Clock     Input (max)    Output (max)
===================================================  ========  =============  =============
``dec_valid``, ``dec_group``                         core_clk  40%, 374.8 ps
``dec_ready``                                        core_clk                 40%, 374.8 ps
``dsp_valid``, ``dsp_group``                         core_clk                 50%, 468.5 ps
``dsp_ready``                                        core_clk  50%, 468.5 ps
``iss_tag``                                          core_clk  55%, 515.4 ps
``cmt_prev``, ``cmt_flush``                          core_clk  45%, 421.7 ps
``bru_valid``, ``bru_mispredict``, ``bru_ckpt``      core_clk  40%, 374.8 ps
``scan_en``, ``scan_mode``, ``scan_in[6:0]``         core_clk  40%, 374.8 ps
``scan_out[6:0]``                                    core_clk                 40%, 374.8 ps
``rp_req``, ``rp_write``, ``rp_addr``, ``rp_wdata``  reg_clk   40%, 1600 ps
``rp_ack``, ``rp_rdata``                             reg_clk                  40%, 1600 ps
``scan_in[7]``                                       reg_clk   40%, 1600 ps
``scan_out[7]``                                      reg_clk                  40%, 1600 ps
===================================================  ========  =============  =============

Chain 7 of the top is the ``reg_clk`` chain and chains 0 to 6 run on ``core_clk``. In ``shift``
every port of both levels has 40% of the 10 ns period (4000 ps) each way.

The mean arrival that a session sees counts only the registers it holds. In the top's sessions
those are the top's own: the slices' registers sit inside their views. Timed flat, the slices'
29,168 registers come in, and the clock may reach them before or after most of the top's, so
flat timing counts the port budgets from another point: 35.1 ps earlier at SS and 15.8 ps at FF
on route 26, where it failed hold at ``dec_group[165]`` by 9.25 ps, and 13.6 ps and 10.7 ps later
in an experiment of route 29, where it failed setup at ``dec_group[79]`` by 3.78 ps and hold at
``dsp_group[279]`` by 5.04 ps. So the top's routed repair (``tools/routed_repair.tcl``) also
times every ``core_clk`` port delay, input and output, minimum and maximum, from the whole unit's
mean. Each slice view comes with the count of its registers and their mean arrival from its
clock pin at each corner (``build/ren_slice/abstract/ren_slice_<corner>.arrival``). The repair
adds each slice's registers at its clock pin's arrival plus that mean, finds the top register
whose gaps to the unit's mean are most nearly equal at SS and FF, and gives every such port a
second delay of each kind from it: an input's less the middle of those gaps, an output's plus it.
The repair then meets both references; the sign-off reads only the SDC.

Slice boundary
~~~~~~~~~~~~~~

Every slice input is captured by a register at the slice edge, and every slice output is driven
by one. The top launches the broadcast beat and the tag station from registers and drives them
over up to 350 um of repeated M6 and M7 wire to the farthest slice. With the launch flop's
clock-to-output and the 5% derate this is about 300 ps at SS (a ``BUFx4`` stage every 100 um is
about 70 ps on M6). The commit lookups, offers and restore mappings return the same distance to
the top's registers through the OR chain in the band. Inside the slice, a pin-to-register or
register-to-pin path crosses at most the slice height (under 100 um) and needs about 100 ps.

The slice gets these budgets, which its sign-off configuration checks:

=====================  =================  ======================================
Slice ports            Outside the slice  Left inside the slice
=====================  =================  ======================================
every input            60%, 562.2 ps      374.8 ps, less the 28 ps uncertainty
every output           60%, 562.2 ps      374.8 ps, less the 28 ps uncertainty
=====================  =================  ======================================

The top's path to a slice pin must therefore fit in 562.2 ps and the slice's own path in the
remaining 346.8 ps, so the two sides add up to one period with one uncertainty. The top reads
the slice through its timing views, in which the slice's internal delay shows as the setup and
clock-to-output arcs of its pins.

Exceptions
----------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Exception
     - Reason
   * - ``set_max_delay`` of one period of the destination domain with ``-ignore_clock_latency``,
       and ``set_false_path -hold``, from ``rst_core_n`` and ``rst_reg_n``
     - Each raw reset drives only the data pin of its own two-flop reset synchronizer and may
       change at any time.
   * - ``set_max_delay 937`` with ``-ignore_clock_latency`` both ways between ``core_clk`` and
       ``reg_clk``, and ``set_false_path -hold``
     - Every path between the clocks ends on a synchronizer's first stage or on a register loaded
       under a synchronized handshake. One ``core_clk`` period is shorter than the two
       synchronizer stages on either side, so the data has settled before its qualifier arrives.
   * - The same pairs in ``shift``, bounded to one shift period
     - Chains are stitched per clock, so no shift path joins the clocks.
   * - Case analysis on ``scan_en`` and ``scan_mode``
     - Selects the mode.

No clock groups are declared, because a group would remove the bound on the crossings.

Technology set-up
-----------------

``flow/tech/make_tech.py`` reads the installed ASAP7 platform and writes the set-up into
``build/tech`` at build time (``make tech``). No file of the kit is copied into the repository.
The set-up removes cells and sets the wire values and stage margins of the flow, and the kit's
decks apply unchanged.

=========================  =====================================================================
File                       Contents
=========================  =====================================================================
``layer_rc_<level>.tcl``   each level's ``set_layer_rc`` for M1 to M9 and V1 to V8, and
                           ``set_wire_rc``
``layer_rc.json``          both levels' values, with the source of each layer
``liberty_SS.txt``         SS Liberty files, LVT then SLVT (also ``_TT`` and ``_FF``)
``liberty_macros.txt``     the checkpoint macro's Liberty, read after the cells
``lef.txt``                technology, cell and macro LEF
``dont_use.txt``           dont-use patterns, one a line, with the reason
``stage_margins.json``     setup margin by stage (also ``stage_margins.tcl``)
``tech.mk``                the same lists as make variables
=========================  =====================================================================

Layer RC
~~~~~~~~

M2 to M7 and the wire values before routing come from a fit on each level's own routed nets,
committed as ``flow/tech/layer_rc_fit.json``. Signal wires take the level's fitted layers
weighted by its routed wire on each, and clock wires the fitted M5. M1 and the vias are the platform's own
correlation values (``setRC.tcl``). The platform gives M8 and M9 none, so their resistance is
taken from the extraction rules at minimum width, and their capacitance from the same rules for
a wire over the layer below with one free track each side. M8 and M9 carry power only. The
target is that each level's values match the sign-off's extraction of that level to within 5% on
every layer of M2 to M7 that it routes. The fitted
values, the run they come from and the steps to fit again are given in the *Piombino-REN
Technology Set-up*, section Layer R and C.

Libraries and dont-use cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis and the flow use LVT and SLVT cells. RVT is not used. The dont-use list is the
platform's own (``*x1p*``, ``*xp*``, scan flops and clock gates, which the flow places itself)
with three flops added, because the scan swap needs a scan twin for every flop:

===========================  ===================================================
Pattern                      Reason
===========================  ===================================================
``DFFHQx4_ASAP7_75t_*``      Q output, and the kit has no scan flop with Q
``DFFLQx4_ASAP7_75t_*``      Q output, and the kit has no scan flop with Q
``DFFASRHQNx1_ASAP7_75t_*``  asynchronous set and reset, which no scan flop has
===========================  ===================================================

Flops are therefore mapped to ``DFFHQN``, which the scan swap replaces by ``SDFH``. The clock
gates of the RTL are instantiated through the ``clock_gate`` wrapper and are kept.

Stage margins
~~~~~~~~~~~~~

At placement, clock tree synthesis and global routing, the reported slack on ``core_clk`` must
not be more optimistic than the extracted sign-off slack by more than that stage's margin. The
flow closes each stage's setup repair to this margin. Each margin is the worst optimism of that
stage over both levels against their sign-off, plus a guard of 10 ps, and the set-up takes it
from ``flow/tech/stage_margins.json``. The margins in force, the slack behind them and the run
they were measured on are given in the *Piombino-REN Technology Set-up*, section Stage margins.
