===================================
Piombino-REN Rename Unit Plan
===================================

Piombino-REN is the integer rename unit of the server core. It renames six
instructions a cycle, each with up to three sources and one destination, onto
352 physical registers, and it frees a physical register before its redefiner
commits when the value can no longer be read. One instance is placed in every
core. The release scheme follows the atomic-region release described in *ATR:
Out-of-Order Register Release Exploiting Atomic Regions*.

The unit is one top level, ``ren_top``, and eight copies of one hardened
partition, ``ren_slice`` (instances ``u_slice0`` to ``u_slice7``). The top holds
the rename pipeline, the speculative and committed map tables, the allocation
buffer, the recovery sequencer and the register port. Each slice owns
``REGS_PER_SLICE`` physical registers (44, the top of the accepted range of 16
to 44) with their release state, their successor tables and 64 checkpoints in
two SRAM macros.

Every port, bus layout and register is given in the *Piombino-REN Interface
Specification*. This plan gives the behaviour behind them, the pipeline timing,
the floorplan and the budgets.

Function
========

A physical register number has 9 bits, ``{slice[2:0], index[5:0]}``, with
``index < REGS_PER_SLICE``. The code ``9'h1FF`` means no register. The 32
architectural registers have 5-bit numbers, and slice *s* checkpoints the
mappings of architectural registers 4s to 4s+3.

In normal operation you present a decode group of six slots on ``dec_``. The
unit reads each source's mapping from the speculative map, with bypass from
older slots of the same group, takes one free register for each destination,
records the destination's previous mapping and sends the renamed group on
``dsp_``. Each renamed source raises its register's consumer count, and each
issue tag on ``iss_tag`` lowers it. Commit returns the previous mapping of every
committed destination on ``cmt_prev``, in program order. The unit then writes
the committed map and frees the previous register, unless it was already
released early.

A register is released early, ahead of its redefiner's commit, when nothing can
read it any more and no branch or may-except instruction lies between its
producer and its redefiner. A branch or may-except instruction therefore marks
every mapping that is live just before it as never-release-early (NRE), so a
mispredict or an exception can return to those mappings safely.

Decode groups with more than one valid branch are cut before the second branch
and every later one. The parts keep their slot positions and are renamed in
successive cycles, so a renamed group holds at most one branch. A renamed group
with a branch takes one checkpoint, as of the branch's slot.

Pipeline
========

Rename
------

The top's pipeline has four stages. A decode handshake in cycle 0 reaches
``dsp_`` in cycle 3.

=====  =====  ===============================================================
Cycle  Stage  Work
=====  =====  ===============================================================
0      D0     Decode group registered at the pins (skid register, so
              ``dec_ready`` is a flop output), parity check, cut before the
              second valid branch
1      R1     In-group dependency check, speculative map read with bypass
              from the previous group, up to six registers from the
              allocation buffer
2      R2     Marking bits, checkpoint index, dispatch payload, broadcast
              launch register loaded at the end of the cycle
3      R3     Dispatch register drives ``dsp_group``
=====  =====  ===============================================================

The part of a cut group after its *j*-th cut leaves in cycle 3 + *j*, so a
decode group with *n* branches leaves completely in cycle *n* + 2. Groups of
five and six branches take 7 and 8 cycles and miss the 6-cycle latency target.
The miss is structural, because each renamed group holds at most one
checkpoint and ``dsp_`` takes one renamed group a cycle. It is listed in
``signoff/pending``. Both handshakes use skid registers, so no
combinational path runs from ``dsp_ready`` to ``dec_ready``.

The allocation buffer holds six registers drawn ahead from eight per-slice
offer queues of depth 8. A group stalls in R1 when the buffer cannot supply all
of its destinations, and a branch group stalls while the number of active
checkpoints equals the limit in ``CKPT_LIMIT``.

Slice timing
------------

A beat is the set of broadcast inputs of a slice in one cycle. Cycle *t* is the
cycle in which a beat or a tag is at the slice's input pins. Every slice input
is registered at the slice edge at the end of *t*, and every slice output is
driven from a register. The broadcast goes from the top's launch register to
the slice input registers in one cycle, without a station. Issue and commit
tags are registered at the top's pins and once more in the band, so a tag at
the unit's pins in cycle *x* is at the slice pins in cycle *x* + 2.

==========================  ==========================================================
Event at the slice pins     Effect
==========================  ==========================================================
Group beat in *t*           Allocation, redefinition and marking at the end of *t* + 1,
                            with the checkpoint word registered. The word is written
                            into the macros at the end of *t* + 2. Source increments
                            summed at the end of *t* + 1 and added to the counts at
                            the end of *t* + 2
Issue tags in *t*           Decrement sums at the end of *t* + 1, counts at the end of
                            *t* + 2
Commit lanes in *t*         Applied at the end of *t* + 1 in lane order, lookups
                            driven in *t* + 2
Release decided in *u*      Registered, checked again and applied at the end of
                            *u* + 1. No decision while an increment for the register
                            is still in the sum register
Retire beat in *t*          Tags equal to the index invalidated at the end of *t* + 1,
                            unless the retire is held for a restore
Restore beat in *t*         Macro read address in *t* + 1, read data registered at the
                            end of *t* + 2, ``restore_valid`` and ``restore_map`` in
                            *t* + 3, state restored at the end of *t* + 3
Flush beat in *t*           State cleared at the end of *t* + 1, each keep beat
                            applied at the end of the cycle after it arrives
==========================  ==========================================================

A group dispatched in cycle 3 reaches its counts at the end of cycle 5. An
issue tag takes four cycles from the pins to a count, so a consumer that
issues in cycle 4, the first cycle after dispatch, lowers the count at the end
of cycle 8. A decrement can never precede its increment.

A source read in the redefiner's own group reaches the count one cycle after
``redefined`` is set. In that cycle the register can show a count of 0 with a
reader still to come, so the slice takes no release decision for a register
while an increment for it is still in the sum register.

A commit lane at the unit's pins in cycle *x* is applied in the slice at the
end of cycle *x* + 3, and its lookup reaches the top in cycle *x* + 4, where
the committed map is written.

Register state and rules
========================

Each physical register holds the following state in its slice.

============================  ==============================================================
Field                         Meaning
============================  ==============================================================
``free``                      Not allocated to any mapping (a register in an offer queue is
                              free)
``count[2:0]``                Outstanding consumers. Code 7 is NRE and stays until the
                              register is allocated again
``redefined``                 A younger instruction has replaced the mapping
``consumed``                  At least one issue tag has been applied since allocation
``released``                  Released early, and the redefiner's commit still owes a skip
``offered``                   Sent to the top's offer queue and not yet allocated
``free_tag``                  Valid bit and index of the youngest active checkpoint when the
                              register was last freed
``rel_prev_tag``              ``free_tag`` as it stood just before the last early release
``succ``, ``arch``            The redefiner's new register and architectural index
``succ_old``, ``arch_old``    The same pair for a release whose commit is still to come
============================  ==============================================================

The rules below hold in every cycle, and the testbench checks them.

1. Allocation clears ``free``, ``offered``, ``redefined``, ``consumed`` and
   ``count``. It keeps ``released``, because an older redefiner's commit may
   still owe a skip.
2. Each renamed source adds one to its register's count, and each valid issue
   tag subtracts one. The new count is ``count + inc - dec`` computed exactly,
   where ``inc`` is the number of the group's sources naming the register (0 to
   18) and ``dec`` the number of tags naming it (0 to 16). A count of 7 stays 7,
   and any other result above 6 becomes 7. A decrement below zero is a protocol
   error (the testbench asserts on it and the slice holds the count at 0).
   Every applied decrement sets ``consumed``.
3. A register is released early when its count is 0, it is redefined,
   consumed, not released, not free, and release is enabled. No increment for
   it may be pending (see Slice timing). The decision is taken from the state
   in cycle *u* and applied at the end of *u* + 1 after a second check, and it
   is dropped if the register is then free or released,
   or if a commit lane names it in that cycle. Release sets ``free`` and
   ``released``, copies ``free_tag`` to ``rel_prev_tag``, sets ``free_tag`` to
   the youngest active checkpoint (invalid when none is active) and moves
   ``succ`` and ``arch`` to the ``_old`` pair.
4. Every branch or may-except slot marks NRE on every mapping live just before
   it and on its own new destination. A mapping
   created after the last marking slot of a group, and not replaced by it, is
   not marked.
5. A commit lane with previous mapping *p* writes ``committed_map[arch(p)] =
   succ(p)``, taking the ``_old`` pair if *p* is released. It then frees *p*
   (sets ``free`` and ``free_tag``) or, if *p* is released, only clears
   ``released``. Lanes of one cycle act in lane order. A lane sees ``released``
   as cleared when an older lane of the same cycle named the same register.
6. Release at rename never fires. It would need a same-group pair with no
   reader between producer and redefiner, and such a register has no applied
   issue tag, so rule 3's ``consumed`` condition fails. The released-at-rename
   bit of ``dsp_group`` is always 0, and the broadcast carries no such field.

The ``consumed`` condition keeps a register whose value nobody has read
allocated until its producer has certainly written it. Without it, a register
with no readers could be freed and reallocated while its producer is still in
flight, and the late write would corrupt the new value. The cost is that a
register never read is freed only at its redefiner's commit.

Each slice takes the release enable from group beats only, squashed groups
and groups with no valid slot included, and keeps it until the next group beat. It is 1 after reset. A write
to ``CONTROL`` therefore reaches the slices with the first group broadcast
after it, and the top and the slices use the same value for a group.

A release may trail its conditions by up to two cycles. In the ATR paper,
Figure 13 (performance effect of pipelining the register redefinition logic)
shows the same average speedup with a delay of 0, 1 or 2 cycles.

Marking in the slice
--------------------

The top computes three marking terms for each group, and the slice applies
them when it applies the group's allocations.

- ``bc_mark_any`` is set when the group has a valid branch or may-except slot.
- ``bc_new_mark[i]`` is set when slot *i* is marking, or when a marking slot *m*
  lies in *i* < *m* <= *j*, where *j* is the slot that replaces slot *i*'s
  destination in this group (*j* = 6 if none).
- ``bc_prev_mark[j]`` is set when the first marking slot is at or after slot
  *j*, so slot *j*'s previous mapping was live just before a marking slot.

The slice sets the count to 7 on every register *r* where
``bc_mark_any & live[r] & ~(some j: bc_prev[j] == r & ~bc_prev_mark[j])``, or
where some slot *i* has ``bc_new[i] == r & bc_new_mark[i]``. Here ``live[r]``
means allocated and not redefined, as the state stood before the group. After a
mispredict a live register can hold a stale ``redefined`` bit. Every such
register was live at the mispredicted checkpoint and is already NRE, so the
missed marking is harmless.

Checkpoints and recovery
========================

Checkpoint indices are given out in order, one for each renamed group that
holds a branch, from 0 after reset or an exception flush and from *k* + 1 after
a mispredict of *k*. The branch unit learns each branch's index by counting
dispatched branch groups.

Each slice forms the word of checkpoint *k* when it applies the group's beat
and writes it into the macros in the next cycle. Macro A holds the free bits
in ``word[REGS-1:0]`` and mappings 0 and 1 in ``word[REGS+17:REGS]``. Macro B
holds the NRE bits and mappings 2 and 3. The free and NRE bits are those after
the same cycle's commit frees and applied releases and after the allocations
and marking of slots 0 up to the branch. The NRE bits are taken after the
cycle's count update, so a count that saturates to 7 in the write cycle is
saved as NRE. Frees applied in the same cycle take the ``free_tag`` of the
previous youngest checkpoint, because they are already in the checkpoint's
free bits. Slots after the branch count as after the checkpoint.

A checkpoint becomes resolved when ``bru_valid`` names it, with or without
``bru_mispredict``. Checkpoints retire in order once resolved, one per beat at
most, and a retiring index invalidates every tag equal to it. A resolution at
the pins in cycle *y* retires its checkpoint at the end of cycle *y* + 2, or at
the end of the cycle after the next older checkpoint retires if that is later.
No checkpoint retires while a recovery or flush sequence is under way. A mispredicted
checkpoint counts as resolved and retires in its turn, and every checkpoint
younger than it is discarded.

Mispredict of checkpoint *k*, in each slice, is applied at the end of *t* + 3
after that cycle's commit lanes and pending releases:

- ``free = ckpt_free | after(free_tag, k)``. Registers allocated on the wrong
  path return, and every legitimate free made since *k* is kept, including a
  register freed and then reallocated on the wrong path.
- ``released`` is cleared where ``after(free_tag, k)`` and (``ckpt_free`` or
  ``after(rel_prev_tag, k)``). Such a release came after *k* and the released
  life began after *k*, so its redefiner was squashed.
- The count becomes 7 where the checkpoint's NRE bit is set.
- Tags younger than *k* become *k*, and the youngest pointer becomes *k*.

Here ``after(tag, k)`` means the tag is valid and lies in [*k*, youngest],
counting circularly from the oldest active checkpoint. The slice compares only
the lower bound, the tag's distance from the oldest active checkpoint against
that of *k*. The upper bound holds by itself, because every valid tag lies
between the oldest and the youngest active checkpoints.

The recovery takes the following cycles, counted from the mispredict at the
unit's pins.

=====  ========================================================================
Cycle  Work
=====  ========================================================================
0      ``bru_valid`` and ``bru_mispredict`` with ``bru_ckpt`` = *k* at the pins
1      Event registered. The groups in R1 and R2 are squashed and never
       offered on ``dsp_``. The group in R2 goes out on the restore beat with
       its new registers only, and the group in R1 is dropped before it takes
       any. The restore beat is launched at the end of the cycle
2      Restore beat at the slice pins
3      Checkpoint read address applied to the macros
4      Read data registered in the slices
5      Slices return ``restore_map``, the top writes the speculative map and the
       slices restore their state
6      First correct-path group in R1
7      R2
8      ``dsp_valid`` for the first correct-path group
=====  ========================================================================

The recovery latency is 8 cycles against the limit of 9. A decode group
presented from cycle 1 waits at the pins until ``dec_ready`` rises in cycle 5.
The top waits a fixed four cycles after the restore beat and sends no group
beat in that time.

The squashed group that shares the restore beat carries its new registers and
the release enable, and nothing else, because its sources, redefinitions and marks would leave stale
state behind. The slice applies it before the restore, so the squashed
allocations leave the offer queues and come back as free registers, and the
queues are never flushed. In a restore beat ``bc_ckpt`` carries the restore
index, so that group writes no checkpoint, which the restore would discard
anyway. Sources that squashed groups sent on earlier beats are never
decremented, because their instructions never issue. Every such register was
either live at the branch of *k*, so the restore makes it NRE, or allocated
after *k*, so the restore frees it.

The top sends no retire beat while a recovery is under way. A slice that still
receives a retire of the checkpoint being restored, in the restore beat or the
next one, holds it and applies it after the restore.

From the cycle after ``bru_mispredict``, ``iss_tag`` carries no squashed
instruction. Tags already in the pipeline are applied before any freed register
can be allocated again, because a register freed by the restore at the end of
cycle 5 is offered from cycle 6 at the earliest.

A mispredict of an older checkpoint may arrive while a recovery is under way.
It is accepted and starts a new recovery, and its latency counts from its own
cycle. Outside the ten cycles after ``cmt_flush``, a resolution that names a
checkpoint already discarded, or one that is not active, is a protocol error.

Dispatch squash rule
--------------------

From the cycle after ``bru_valid & bru_mispredict`` or ``cmt_flush`` at the
pins, ``dsp_valid`` is low for every squashed group. This includes a group that
is already waiting on ``dsp_`` with ``dsp_ready`` low, which is withdrawn. The
top gates ``dsp_valid`` with the registered event. The testbench asserts that
no squashed group is offered on ``dsp_`` in the cycle after a mispredict or
flush.

Exception flush
===============

``cmt_flush`` squashes all in-flight work after the same cycle's commit lanes.
It is legal only when nothing is in flight, or when the oldest uncommitted
instruction is a branch or may-except slot. That instruction is then the one
that excepts, or the boundary that the core chose. Interrupts wait for such a
point. The testbench asserts this rule on its own stimulus and drives only
legal flushes.

The legal points are what makes the flush safe. The committed map at such a
point holds the mappings live just before a marking instruction, and rule 4
made all of them NRE, so none of them can have been released. The
committed-map registers are never free or offered at a legal flush.

The top waits for the lookups of the flush cycle's lanes to update the
committed map, then sends a flush beat followed by keep beats. At the flush
beat every slice sets ``free`` everywhere, clears ``released``, keeps
``offered``, invalidates all tags, discards all checkpoints and restarts its
checkpoint pointers at index 0. Each keep beat lists up to six registers in
``bc_new``, and each listed register becomes allocated with count 7, with
``redefined`` and ``consumed`` cleared. The 32 committed-map registers take six
keep beats. The top loads the speculative map from the committed map and
resumes with checkpoint index 0. ``dec_ready`` is low meanwhile, and the slices
hold their offers until the keep beats have been applied. A mispredict that
meets a flush is handled as the interface specification gives under Requests
that meet.

Resets
======

``rst_core_n`` and ``rst_reg_n`` are asynchronous, active low and
independent. Each is synchronized into its own domain by two flops that sample
the raw reset as data, because the kit's scan flops have no asynchronous reset.
Assertion and release therefore both take two edges of the domain's clock, and
the interface specification gives what that asks of the clock and the reset
pulse. Every other flop uses a synchronous reset from the synchronizer output,
or no reset for datapath.

A reset of the core domain alone resets the rename state, sets the register
port's control registers to their reset values and clears the counters. In
reset every register is free and not offered, every count is 0, every flag is
clear, every tag is invalid, every slice holds 8 offer credits, and
``dec_ready`` and ``dsp_valid`` are low. After the synchronized reset is released, the top runs the flush
sequence with the committed map at its reset value, where architectural
register *a* maps to ``{slice a/4, index a%4}``. That places the initial
mappings in the slice that checkpoints them. The 32 registers become allocated
with count 7, and ``dec_ready`` rises once the speculative map is loaded. Transfers at ``iss_``,
``cmt_`` and ``bru_`` are ignored during the reset and the flush sequence that
follows it, and the environment must start afresh.

A reset of the register-clock domain alone resets the port's handshake state.
The core-domain registers keep their values, and renaming goes on. How the
register port behaves under each reset is given in the interface
specification.

Register port
=============

The register port runs on ``reg_clk`` with a four-phase request and
acknowledge. The registers themselves live in the core domain, and each access
crosses through a request and acknowledge pair of two-flop synchronizers. The
register map and the handshake are given in the interface specification. The
release enable in ``CONTROL`` is sampled into every group beat, and the
checkpoint limit in ``CKPT_LIMIT`` is compared with the active count in R1.
Lowering the limit below the active count discards nothing, and branch groups
stall until enough checkpoints retire.

Clocks, scan and clock gating
=============================

=============  =======  ============================================================
Clock          Period   Domain
=============  =======  ============================================================
``core_clk``   937 ps   Everything but the register port's handshake
``reg_clk``    4.0 ns   Register port handshake, asynchronous to ``core_clk``
Shift mode     10 ns    Both clocks, with ``scan_en`` = 1 and ``scan_mode`` = 1
=============  =======  ============================================================

The period of ``core_clk`` is one eighth of the 8,533 MT/s LPDDR5X data rate,
which keeps the core at an integer ratio to the memory fabric.

Clock gates, each a ``clock_gate`` wrapper around the kit's integrated clock
gate with its test enable from ``scan_en``, sit on every pipeline register
bank, the slice state groups, the counters and the register port. Every flop is
a scan flop. Chains are stitched per clock domain by location. Each slice has
two chains of its own, joined at the top, which has eight. The RTL declares the
scan ports and ties ``scan_out`` low until the flow stitches the chains.

Floorplan
=========

The top is a strip of about 4:1. The eight slices sit in one row,
``u_slice0`` to ``u_slice3`` west of the centre and ``u_slice4`` to
``u_slice7`` east of it, with plain channels of 12 um at most. The allocation
block (rename pipeline, map tables, allocation, recovery sequencer) fills a
full-height column between ``u_slice3`` and ``u_slice4``, so the farthest slice
is four slice widths from it. A band along the south edge under the slices
holds the broadcast and tag repeaters and the tag stations, and the register
port with its crossing sits at the west end of the band. The eight slices'
commit-lookup returns are OR-reduced along the band.

The decode, dispatch, issue, commit and branch pins are on the south edge,
centred under the allocation block. The allocation block is built as six slot
columns, and each slot's decode and dispatch bits lie together under its
column. The issue and commit tags lie in the middle, at the root of the
broadcast trunk. The pin order is written by script from the interface
specification. The register port and scan pins are on the west edge.

Each slice has its pins on its south edge on M3 and M5. Its two checkpoint
macros stand against its north edge, flush with the core edge, with their pin
edges (M4, on a long side) facing the slice's centre, and with halos and a tap
row beside them. The slice routes on M1 to M5, with M1 and M2 rails and M5
straps brought out as its supply pins. The top routes signals on M1 to M7 and
drops its M6 and M7 mesh onto the slices' M5 straps. M8 and M9 carry power
only.

About 1,200 trunk wires leave each side of the allocation block. On M6 at
64 nm pitch they would need about 77 um of band height before power, which
would bring the strip down to about 2.6:1. The trunk therefore runs on M6 over
the full height of the slices, which stop at M5, with repeaters in the band and
the channels and M7 for the drops.

Sizes
=====

The plan's estimate is 30,000 cells a slice and 35,000 at the top, about
275,000 in all. The first synthesis, recorded in *First synthesis and sizing*
under ``runs/``, counted both levels at full size. The total grows by about
6,100 cells for each register added to every slice, so ``REGS_PER_SLICE`` is
set to 44, the largest accepted value, which brings the total nearest the
estimate.

===============================  ================  ===========================
Level                            Plan's estimate   First synthesis, 44 a slice
===============================  ================  ===========================
Slice, with its two macros       30,000            28,837
Top's own logic                  35,000            27,263
Eight slices and the top         275,000           257,959
===============================  ================  ===========================

The top's count includes its eight slice instances. Both counts are before
scan, clock tree synthesis and repair, which add cells, and the top's count
must be taken again from its committed RTL.

The table below gives the estimate by unit at 44 registers a slice. Its flop
figures count only the per-register state. The first synthesis of the slice
has 3,643 registers, 51 for each physical register and the rest in the input
and output registers, the count sums and the checkpoint logic.

========================  ==================================================  =======================
Unit                      Main contents                                       Estimate
========================  ==================================================  =======================
Slice register state      free, count, redefined, consumed, released,         970 flops
                          offered, two tags
Slice successor tables    two (arch, succ) pairs a register, eight lookup     1,230 flops, 5,000 cells
                          lanes
Slice count update        34 tag decodes, per-register increment and          8,000 cells
                          decrement sums
Top map tables            speculative map (24 reads, 6 writes, bypass),       600 flops, 9,000 cells
                          committed map
Top allocation            eight offer queues, six-entry allocation buffer     4,000 cells
Top distribution          broadcast and tag repeaters and stations            5,000 cells
========================  ==================================================  =======================

Slice outline
-------------

The outline is derived from the first synthesis of the slice at 44 registers,
which reports 4,305.7 um\ :sup:`2` including the two macros of
2 x 8.36 x 28.0 = 468.2 um\ :sup:`2`. The other 28,835 cells take
3,837.5 um\ :sup:`2` with plain flops. The scan swap replaces each of the 3,643
flops by a scan flop 0.0729 um\ :sup:`2` larger (0.3645 against
0.2916 um\ :sup:`2` at drive 1), which adds 266 um\ :sup:`2` and gives
4,103 um\ :sup:`2`, an average of 0.142 um\ :sup:`2` a cell. At 62%
utilization the outline is (4,103 + 468) / 0.62 = 7,373 um\ :sup:`2`. This is
an estimate until the slice's floorplan and placement records are in
``runs/``.

Die
---

The same synthesis of the top's own logic reports 3,707 um\ :sup:`2` with
plain flops, and the scan swap of its 4,421 flops brings it to
4,029 um\ :sup:`2`. The two tag stations (175 um\ :sup:`2`) go in the band.
The rest, 3,854 um\ :sup:`2`, is counted in the allocation column, which at
62% takes 6,216 um\ :sup:`2`. The register port, which sits at the west end
of the band, is counted there too, so the column's width is an upper bound.
The stations fill well under a micron of band, so the band is given at least
32 rows (8.64 um) for the repeaters that placement adds and for the drops from
the trunk to the slices' pins. With the allocation
column at full height *H*, the band under the slices at 8.64 um, six channels
of 10.8 um between the slices (three in each half) and a width of 4\ *H*, the
die core comes to the following sizes.

=========================================================  ==============================
Quantity                                                   Estimate
=========================================================  ==============================
Core outline                                               559 x 140 um (4.0:1)
Slice outline                                              56.2 x 131.1 um
Allocation column                                          44.5 um wide
Band                                                       8.64 um (32 rows)
Distance from the column edge to the far edge of a slice   4 x 56.2 + 3 x 10.8 = 257 um
=========================================================  ==============================

These sizes rest on the first synthesis counts and the planned utilization,
and they will be replaced by the floorplan records of each level in
``runs/``.

Pin and track checks
--------------------

A slice has 803 signal pins. Its 56.2 um south edge holds 1,561 M3 tracks
(36 nm) and 1,171 M5 tracks (48 nm). At every second track that is 1,366
places for 803 pins.

The top has 719 signal pins on its south edge. Under the 44.5 um column, every
second track of M5 (48 nm) and M7 (64 nm) gives 810 places. The pin script may
spread the pins past the column's edges if the global route asks for it.

Over a slice's height of 131.1 um, M6 at 64 nm has 2,048 tracks. The 1,200
trunk wires take 59% of them, which leaves the rest for the M6 part of the
power mesh.

Timing budgets
==============

The setup uncertainty is 28 ps and the hold uncertainty 8 ps in both modes.
A register-to-register path on ``core_clk`` therefore has 909 ps. Setup is
closed at SS, 0.63 V, 100 C with OCV, and hold at SS and FF.

The port budgets are the specification's, given as a share of the period of
each port's clock, and they are listed by port in the *Constraints and
technology set-up* document, section Port budgets. Every input port is
registered at the pins, so the share left inside the unit only has to cover
the input buffer and the flop's setup. The issue tags have the smallest share
(45% of the period inside), which is why they are registered at the pins and
again in the band before they fan out to the eight slices.

The slice's ports have no budget of their own in the specification. Because
every slice input and output is a flop, the slice's constraints give 60% of
the period (562.2 ps) to the path outside the slice each way and leave
346.8 ps after uncertainty for its own pin-to-register and register-to-pin
paths, as given in the *Constraints and technology set-up* document, section
Slice boundary. The top's 562.2 ps cover the launch register, the trunk of
about 257 um to the far edge of the farthest slice, and the OR-reduced lookups
on their way back.

Clock crossings between ``reg_clk`` and ``core_clk`` pass only through the
two-flop synchronizers of the request and acknowledge pair. The data beside
them is held stable by the four-phase protocol, which is the written reason
for the exception on those paths.

The checkpoint macro has only a typical view in the kit, so its timing carries
a 10% derate. The checkpoint read in cycles 3 and 4 of the recovery and the
checkpoint write are timed against that view, and every slack on those paths is
an estimate.

Power grid and IR drop
======================

The static IR drop limit is 3% of the supply per rail for both levels
together. It is divided as 1.0% in the slice and 2.0% at the top, because the
two drops add. At the typical corner's 0.7 V that is 7 mV in the slice and
14 mV at the top, 21 mV in all. Each checkpoint macro is taken to draw 2 mW.
That figure rests on the typical-only view, so the slice's drop is an
estimate.

Targets
=======

=====================================================  ============================
Target                                                 Value
=====================================================  ============================
Setup and hold violations                              0, in both modes
Slice starting utilization                             62%
SLVT cells                                             at most 28% of cells
Static IR drop                                         1.0% slice, 2.0% top
Rename rate, workload steady window                    at least 5.95 a cycle
Rename latency, decode group in to renamed group out   at most 6 cycles
Recovery latency                                       at most 9 cycles
Pre-route R and C against extraction, M2 to M7         within 5%
=====================================================  ============================

The workload run of the testbench prints ``FIGURE rename_rate``, the
instructions renamed a cycle in its steady window, with full groups of at most
one branch each, dispatch always ready and no mispredict. It also prints the
rate under its full branch mix for the record. Every run that measures them
prints ``FIGURE rename_latency``, the largest number of cycles from a decode
handshake to the ``dsp_valid`` of the group's last part, over every decode
group that meets no stall, squash or low ``dsp_ready``, whatever its number of
branches, and
``FIGURE recovery_latency``, the largest number of cycles from
``bru_mispredict`` to the first correct-path group on ``dsp_`` with decode
presenting it from the next cycle. In the sign-off's bench the workload reads
6.000, 6 and 8, and the largest rename latency over every run is 8, from a
group of six branches in ``+test=directed_b`` (run ``signoff33ddaf9``).

RTL freeze
==========

The RTL is frozen at commit ``0843e6d``: the release counts registered on
arrival at the top and the allocation buffer's pops selected by the room
(runs/top_route3.rst). At that commit the bench's twelve runs pass, and the
sign-off reads 98.8% of lines and 97.3% of branches covered in the slice. A
later change to ``rtl/`` needs a reason from a report, a review or a failing
test, named in its commit and in the run record that it answers. Two came
later. Commit ``8f59cfd`` ignores transfers until ``dec_ready`` first rises
after reset, for the failing bench run ``reset_ports``. Commit ``33ddaf9``
corrects the comment on the register port's read data crossing and changes no
logic (run record *Rename latency over every group, and route 29 rebuilt at
commit 33ddaf9*).

Reference model
===============

The Python model in ``model/`` follows this plan at the level of transactions
in a cycle. It keeps the per-register state of every slice, both map tables,
the checkpoints with their tags and the register port's registers. Its
releases are eager, which means a release may happen in any cycle in which
rule 3 allows it, with the release enable of the latest renamed group. You run its tests with ``python3 -m unittest discover -s
model -v``. Beside the bit-level state it keeps a record of every register's
lives and the in-flight instructions, and it checks after each step that no
register is allocated twice, that every allocated register is mapped or owed a
commit, and that counts, ``released`` bits and successor pairs agree with that
record.

The model applies the transactions of one cycle in this order: issue tags,
commit lanes, releases, the renamed group, branch resolution, then a mispredict
or a flush. It does not model offers and credits, cycle timing, the dispatch
handshake, parity beyond the count of errors, or the register-port crossing.
Those are covered by the testbench alone.
