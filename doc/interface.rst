=========================================
Piombino-REN Interface Specification
=========================================

This specification gives every port of ``ren_top`` and ``ren_slice``, the bit
allocation of every bus, the register map, and the outcome wherever two
requests can meet on one register or resource in one cycle. The behaviour
behind the ports is given in the *Piombino-REN Rename Unit Plan*.

Conventions
===========

Buses are listed LSB first. A physical register is 9 bits,
``{slice[2:0], index[5:0]}``, with ``index < REGS_PER_SLICE`` (44).
The code ``9'h1FF`` means no register. An architectural register is 5 bits.
A valid tag, lane or broadcast entry that names an index at or above
``REGS_PER_SLICE`` is ignored by every slice and is a protocol error, which the
testbench asserts on.

Every transfer on ``core_clk`` is sampled at the rising edge. A cycle number
*x* in this document is the ``core_clk`` cycle in which a signal is at the
unit's pins.

Top ports
=========

+--------------------+-----+-------+-----------+-----------------------------------+
| Port               | Dir | Width | Clock     | Function                          |
+====================+=====+=======+===========+===================================+
| ``core_clk``       | in  | 1     |           | Core clock, 937 ps                |
+--------------------+-----+-------+-----------+-----------------------------------+
| ``reg_clk``        | in  | 1     |           | Register port clock, 4.0 ns,      |
|                    |     |       |           | asynchronous                      |
+--------------------+-----+-------+-----------+-----------------------------------+
| ``rst_core_n``     | in  | 1     | async     | Core domain reset, active low     |
+--------------------+-----+-------+-----------+-----------------------------------+
| ``rst_reg_n``      | in  | 1     | async     | Register domain reset, active low |
+--------------------+-----+-------+-----------+-----------------------------------+
| ``dec_valid``      | in  | 1     | core_clk  | Decode group valid                |
+--------------------+-----+-------+-----------+-----------------------------------+
| ``dec_ready``      | out | 1     | core_clk  | Unit accepts a decode group       |
+--------------------+-----+-------+-----------+-----------------------------------+
| ``dec_group``      | in  | 184   | core_clk  | Six decode slots and parity       |
+--------------------+-----+-------+-----------+-----------------------------------+
| ``dsp_valid``      | out | 1     | core_clk  | Renamed group valid               |
+--------------------+-----+-------+-----------+-----------------------------------+
| ``dsp_ready``      | in  | 1     | core_clk  | Dispatch accepts the group        |
+--------------------+-----+-------+-----------+-----------------------------------+
| ``dsp_group``      | out | 282   | core_clk  | Six renamed slots                 |
+--------------------+-----+-------+-----------+-----------------------------------+
| ``iss_tag``        | in  | 160   | core_clk  | 16 issue lanes, one source each   |
+--------------------+-----+-------+-----------+-----------------------------------+
| ``cmt_prev``       | in  | 80    | core_clk  | 8 commit lanes, previous mapping  |
|                    |     |       |           | of each committed destination     |
+--------------------+-----+-------+-----------+-----------------------------------+
| ``cmt_flush``      | in  | 1     | core_clk  | Exception flush after this        |
|                    |     |       |           | cycle's lanes                     |
+--------------------+-----+-------+-----------+-----------------------------------+
| ``bru_valid``      | in  | 1     | core_clk  | One branch resolved               |
+--------------------+-----+-------+-----------+-----------------------------------+
| ``bru_mispredict`` | in  | 1     | core_clk  | The branch was mispredicted       |
+--------------------+-----+-------+-----------+-----------------------------------+
| ``bru_ckpt``       | in  | 6     | core_clk  | Checkpoint index of the branch    |
+--------------------+-----+-------+-----------+-----------------------------------+
| ``rp_req``         | in  | 1     | reg_clk   | Register access request           |
+--------------------+-----+-------+-----------+-----------------------------------+
| ``rp_ack``         | out | 1     | reg_clk   | Access done                       |
+--------------------+-----+-------+-----------+-----------------------------------+
| ``rp_write``       | in  | 1     | reg_clk   | 1 for a write                     |
+--------------------+-----+-------+-----------+-----------------------------------+
| ``rp_addr``        | in  | 4     | reg_clk   | Register address                  |
+--------------------+-----+-------+-----------+-----------------------------------+
| ``rp_wdata``       | in  | 32    | reg_clk   | Write data                        |
+--------------------+-----+-------+-----------+-----------------------------------+
| ``rp_rdata``       | out | 32    | reg_clk   | Read data, valid with ``rp_ack``  |
+--------------------+-----+-------+-----------+-----------------------------------+
| ``scan_en``        | in  | 1     |           | Scan shift enable, also the test  |
|                    |     |       |           | enable of every clock gate        |
+--------------------+-----+-------+-----------+-----------------------------------+
| ``scan_mode``      | in  | 1     |           | Scan mode                         |
+--------------------+-----+-------+-----------+-----------------------------------+
| ``scan_in``        | in  | 8     |           | Chain inputs                      |
+--------------------+-----+-------+-----------+-----------------------------------+
| ``scan_out``       | out | 8     |           | Chain outputs, tied low in the RTL|
+--------------------+-----+-------+-----------+-----------------------------------+

Decode group
------------

Slot *s* (0 to 5) occupies ``dec_group[27*s +: 27]``.

+---------+----------------+-------------------------------------------------+
| Bits    | Field          | Meaning                                         |
+=========+================+=================================================+
| 0       | ``valid``      | Slot holds an instruction                       |
+---------+----------------+-------------------------------------------------+
| 1       | ``branch``     | Branch, takes a checkpoint                      |
+---------+----------------+-------------------------------------------------+
| 2       | ``may_except`` | Instruction that can raise an exception         |
+---------+----------------+-------------------------------------------------+
| 3       | ``dst_valid``  | Has a destination                               |
+---------+----------------+-------------------------------------------------+
| 8:4     | ``dst``        | Architectural destination                       |
+---------+----------------+-------------------------------------------------+
| 9       | ``src0_valid`` | Source 0 present                                |
+---------+----------------+-------------------------------------------------+
| 14:10   | ``src0``       | Architectural source 0                          |
+---------+----------------+-------------------------------------------------+
| 15      | ``src1_valid`` | Source 1 present                                |
+---------+----------------+-------------------------------------------------+
| 20:16   | ``src1``       | Architectural source 1                          |
+---------+----------------+-------------------------------------------------+
| 21      | ``src2_valid`` | Source 2 present                                |
+---------+----------------+-------------------------------------------------+
| 26:22   | ``src2``       | Architectural source 2                          |
+---------+----------------+-------------------------------------------------+

Bits ``dec_group[183:162]`` are parity. Parity bit *i* (``dec_group[162+i]``,
*i* = 0 to 21) is even parity over every bit *j* < 162 with *j* mod 22 = *i*,
so the XOR of those bits and the parity bit is 0. A group with any parity error
is counted once in ``PARITY_ERRORS`` and is still renamed.

An invalid slot is ignored entirely, and its other bits only matter for
parity. Valid slots need not be contiguous. A slot with ``valid`` = 0 and
``branch`` = 1 is not a branch. A group with more than one valid branch is cut
before its second and every later branch, and the parts are renamed in
successive cycles with their slot positions kept. A group with one branch is
not cut.

``dec_valid`` and ``dec_ready`` follow the usual valid and ready rules. A group
is taken in a cycle where both are high, and ``dec_group`` must stay stable
while ``dec_valid`` is high and ``dec_ready`` low. ``dec_ready`` is a flop
output. It is low in the following cases:

- while the group in D0 still has parts left to rename, so a cut group is
  taken whole before the next one
- from the cycle after ``bru_valid & bru_mispredict`` or ``cmt_flush`` at the
  pins until the recovery or flush sequence ends
- in reset and during the reset sequence that follows, which is a flush beat
  and then keep beats carrying the committed map at its reset value

Dispatch group
--------------

Slot *s* occupies ``dsp_group[47*s +: 47]``, at the same position as its
decode slot.

+---------+------------------------+------------------------------------------+
| Bits    | Field                  | Meaning                                  |
+=========+========================+==========================================+
| 0       | ``valid``              | Slot holds an instruction                |
+---------+------------------------+------------------------------------------+
| 9:1     | ``src0``               | Physical source 0, ``9'h1FF`` if absent  |
+---------+------------------------+------------------------------------------+
| 18:10   | ``src1``               | Physical source 1, ``9'h1FF`` if absent  |
+---------+------------------------+------------------------------------------+
| 27:19   | ``src2``               | Physical source 2, ``9'h1FF`` if absent  |
+---------+------------------------+------------------------------------------+
| 36:28   | ``new``                | New destination register, ``9'h1FF`` if  |
|         |                        | none                                     |
+---------+------------------------+------------------------------------------+
| 45:37   | ``prev``               | Previous mapping of the destination,     |
|         |                        | ``9'h1FF`` if no destination             |
+---------+------------------------+------------------------------------------+
| 46      | ``released_at_rename`` | Always 0 in this version                 |
+---------+------------------------+------------------------------------------+

An invalid slot is all zeros. ``dsp_valid`` and ``dsp_ready`` follow the usual
rules, with one exception. From the cycle after ``bru_valid & bru_mispredict``
or ``cmt_flush`` at the pins, ``dsp_valid`` is low for every squashed group,
and a squashed group that is waiting with ``dsp_ready`` low is withdrawn. A
group handshaken in the cycle of the mispredict or flush counts as dispatched.
``RENAMED`` counts the valid slots of dispatched groups.

Issue tags
----------

Lane *l* (0 to 15) occupies ``iss_tag[10*l +: 10]``, with bit 0 valid and bits
9:1 the register. Each valid lane lowers one consumer count by one. Several
lanes may name one register in a cycle, and each counts. A lane must only name
a source of an instruction that was dispatched, and at most once for each
source. From the cycle after ``bru_valid & bru_mispredict`` or ``cmt_flush``,
no lane carries a squashed instruction. A tag that would take a count below
zero is a protocol error.

Commit lanes
------------

Lane *l* (0 to 7) occupies ``cmt_prev[10*l +: 10]``, with the same layout. The
lanes carry the previous mapping of every committed destination, in program
order with lane 0 the oldest. Valid lanes need not be contiguous, but they are
in order. Instructions without a destination have no lane.

The core sends a lane for a mapping that was released early, as for any other,
because the committed map must learn every committed redefinition. The unit
skips the free for such a mapping. A branch must be resolved on ``bru_`` before
any younger instruction commits.

``cmt_flush`` squashes all in-flight work after the same cycle's lanes. It is
legal only when nothing is in flight, or when the oldest uncommitted
instruction is a branch or may-except slot. The testbench asserts this rule on
its stimulus.

Branch resolution
-----------------

``bru_valid`` resolves one branch a cycle by its checkpoint index
``bru_ckpt``. With ``bru_mispredict`` = 1 the unit restores checkpoint *k* and
squashes every younger instruction. With ``bru_mispredict`` = 0 the checkpoint
is marked resolved. Indices are given out in order, one for each dispatched
group that holds a branch, from 0 after reset or an exception flush and from
*k* + 1 after a mispredict of *k*. ``bru_valid`` must name an active checkpoint
that has not been resolved. ``bru_mispredict`` is ignored while ``bru_valid``
is low.

Register port
=============

The port uses a four-phase handshake on ``reg_clk``.

1. The requester raises ``rp_req`` with ``rp_write``, ``rp_addr`` and
   ``rp_wdata`` stable.
2. The unit performs the access in the ``core_clk`` domain and raises
   ``rp_ack``, with ``rp_rdata`` valid for a read.
3. The requester drops ``rp_req``.
4. The unit drops ``rp_ack`` in the next ``reg_clk`` cycle. The requester may
   then raise the next request.

``rp_wdata``, ``rp_addr`` and ``rp_write`` must stay stable from the rise of
``rp_req`` until ``rp_ack`` rises. ``rp_rdata`` stays valid while ``rp_ack`` is
high, and a write returns the register's value from before the write. An
access takes at least five ``reg_clk`` cycles from ``rp_req`` to ``rp_ack``,
and its latency is otherwise not fixed. A new request is started once the core
side has seen the previous one drop, so the requester needs no gap between
accesses.

+------+-------------------+--------+-------+---------------------------------------+
| Addr | Name              | Access | Reset | Meaning                               |
+======+===================+========+=======+=======================================+
| 0    | ``CONTROL``       | RW     | 1     | Bit 0 release enable. Other bits read |
|      |                   |        |       | 0                                     |
+------+-------------------+--------+-------+---------------------------------------+
| 1    | ``CKPT_LIMIT``    | RW     | 64    | Bits [6:0], 1 to 64. A write is       |
|      |                   |        |       | judged on all 32 bits, and a value of |
|      |                   |        |       | 0 or above 64 is ignored              |
+------+-------------------+--------+-------+---------------------------------------+
| 2    | ``STATUS``        | RO     |       | Bits [6:0] active checkpoints, bit 8  |
|      |                   |        |       | recovery in progress                  |
+------+-------------------+--------+-------+---------------------------------------+
| 3    | ``RELEASES``      | RW     | 0     | Early releases applied, wraps. A      |
|      |                   |        |       | write clears it                       |
+------+-------------------+--------+-------+---------------------------------------+
| 4    | ``PARITY_ERRORS`` | RW     | 0     | Decode groups with a parity error. A  |
|      |                   |        |       | write clears it                       |
+------+-------------------+--------+-------+---------------------------------------+
| 5    | ``RENAMED``       | RW     | 0     | Instructions renamed (valid slots     |
|      |                   |        |       | dispatched). A write clears it        |
+------+-------------------+--------+-------+---------------------------------------+
| 6    | ``MISPREDICTS``   | RW     | 0     | Mispredicts at the pins, including    |
|      |                   |        |       | ones that are ignored. A write clears |
|      |                   |        |       | it                                    |
+------+-------------------+--------+-------+---------------------------------------+
| 7    | ``FLUSHES``       | RW     | 0     | Exception flushes. A write clears it  |
+------+-------------------+--------+-------+---------------------------------------+
| 8-15 |                   |        |       | Read 0, writes ignored                |
+------+-------------------+--------+-------+---------------------------------------+

Counters are 32 bits and wrap. A write of any value clears a counter. A change
of ``CONTROL`` applies to the groups broadcast after the write is performed.

Resets
======

A reset of the core domain alone resets the rename state, the control
registers and the counters. ``dec_ready`` and ``dsp_valid`` are low, and
transfers on ``iss_``, ``cmt_`` and ``bru_`` are ignored, during the reset and
the flush sequence after it. After that sequence every architectural register
*a* maps to ``{slice a/4, index a%4}`` in both maps, and the first checkpoint
index is 0. The environment must start afresh, with no instruction in flight.

Each raw reset goes through two flops of its own domain that sample it as
data. Assertion and release both take two edges of that domain's clock, so the
clock must run during reset, and a raw reset must be held low for at least two
cycles of its own clock.

``rp_ack`` is low while either domain is in reset. Each side of the port sends
an up flag to the other and raises it only after the other side has reported
seeing it down, so a reset of any length on one side is seen by the other.

A reset of the register domain alone resets the handshake. The core domain
keeps every register and counter, and renaming goes on. A write that the core
side has already taken is completed.

A reset of the core domain drops the access in flight, and ``rp_ack`` falls
within four ``reg_clk`` cycles of the synchronized core reset. An access whose
``rp_ack`` rose inside that window may have been performed before the reset.
If ``rp_req`` is still high once the core side is out of reset, the access is
performed again against the reset values.

Slice ports
===========

``clk`` is ``core_clk`` and ``rst_n`` is the top's synchronized core reset,
synchronous and active low. Every input is registered at the slice edge, and
every output is driven from a register.

+---------------------+-----+-------+-------------------------------------------+
| Port                | Dir | Width | Function                                  |
+=====================+=====+=======+===========================================+
| ``clk``             | in  | 1     | ``core_clk``                              |
+---------------------+-----+-------+-------------------------------------------+
| ``rst_n``           | in  | 1     | Synchronous reset, active low             |
+---------------------+-----+-------+-------------------------------------------+
| ``slice_id``        | in  | 3     | Slice number, tied at the top             |
+---------------------+-----+-------+-------------------------------------------+
| ``scan_en``         | in  | 1     | Scan shift enable                         |
+---------------------+-----+-------+-------------------------------------------+
| ``scan_mode``       | in  | 1     | Scan mode                                 |
+---------------------+-----+-------+-------------------------------------------+
| ``scan_in``         | in  | 2     | Chain inputs                              |
+---------------------+-----+-------+-------------------------------------------+
| ``scan_out``        | out | 2     | Chain outputs                             |
+---------------------+-----+-------+-------------------------------------------+
| ``bc_group``        | in  | 1     | Beat carries a renamed group              |
+---------------------+-----+-------+-------------------------------------------+
| ``bc_restore``      | in  | 1     | Restore checkpoint ``bc_ckpt``            |
+---------------------+-----+-------+-------------------------------------------+
| ``bc_flush``        | in  | 1     | Exception flush                           |
+---------------------+-----+-------+-------------------------------------------+
| ``bc_keep``         | in  | 1     | Allocate the registers in ``bc_new`` as   |
|                     |     |       | NRE after a flush                         |
+---------------------+-----+-------+-------------------------------------------+
| ``bc_rel_enable``   | in  | 1     | Release enable, taken on group beats only |
+---------------------+-----+-------+-------------------------------------------+
| ``bc_src``          | in  | 162   | Source registers, slot *s* source *n* at  |
|                     |     |       | ``[27*s + 9*n +: 9]``                     |
+---------------------+-----+-------+-------------------------------------------+
| ``bc_new``          | in  | 54    | New destination of slot *s* at            |
|                     |     |       | ``[9*s +: 9]``                            |
+---------------------+-----+-------+-------------------------------------------+
| ``bc_new_mark``     | in  | 6     | Slot *s*'s new destination becomes NRE    |
+---------------------+-----+-------+-------------------------------------------+
| ``bc_prev``         | in  | 54    | Previous mapping of slot *s* at           |
|                     |     |       | ``[9*s +: 9]``                            |
+---------------------+-----+-------+-------------------------------------------+
| ``bc_prev_mark``    | in  | 6     | Slot *s*'s previous mapping was live      |
|                     |     |       | before a marking slot                     |
+---------------------+-----+-------+-------------------------------------------+
| ``bc_arch``         | in  | 30    | Architectural destination of slot *s* at  |
|                     |     |       | ``[5*s +: 5]``                            |
+---------------------+-----+-------+-------------------------------------------+
| ``bc_mark_any``     | in  | 1     | Group has a marking slot                  |
+---------------------+-----+-------+-------------------------------------------+
| ``bc_ckpt_write``   | in  | 1     | Group writes checkpoint ``bc_ckpt``       |
+---------------------+-----+-------+-------------------------------------------+
| ``bc_branch_slot``  | in  | 3     | Slot of the group's branch                |
+---------------------+-----+-------+-------------------------------------------+
| ``bc_ckpt``         | in  | 6     | Checkpoint index to write, or the index   |
|                     |     |       | to restore in a restore beat              |
+---------------------+-----+-------+-------------------------------------------+
| ``bc_ckpt_map``     | in  | 36    | Mapping of architectural register 4s + a  |
|                     |     |       | at ``[9*a +: 9]``, after the branch slot  |
+---------------------+-----+-------+-------------------------------------------+
| ``bc_retire``       | in  | 1     | Retire checkpoint ``bc_retire_ckpt``      |
+---------------------+-----+-------+-------------------------------------------+
| ``bc_retire_ckpt``  | in  | 6     | Index of the oldest active checkpoint     |
+---------------------+-----+-------+-------------------------------------------+
| ``iss_tag``         | in  | 160   | Issue lanes, top layout                   |
+---------------------+-----+-------+-------------------------------------------+
| ``cmt_prev``        | in  | 80    | Commit lanes, top layout                  |
+---------------------+-----+-------+-------------------------------------------+
| ``offer_valid``     | out | 2     | Offer *o* valid                           |
+---------------------+-----+-------+-------------------------------------------+
| ``offer_index``     | out | 12    | Index of offer *o* at ``[6*o +: 6]``      |
+---------------------+-----+-------+-------------------------------------------+
| ``offer_released``  | out | 2     | ``released`` bit of offer *o*             |
+---------------------+-----+-------+-------------------------------------------+
| ``offer_credit``    | in  | 2     | Queue entries freed this cycle, 0 to 2    |
+---------------------+-----+-------+-------------------------------------------+
| ``lookup_valid``    | out | 8     | Commit lane *l* named this slice          |
+---------------------+-----+-------+-------------------------------------------+
| ``lookup_arch``     | out | 40    | Architectural register of lane *l* at     |
|                     |     |       | ``[5*l +: 5]``                            |
+---------------------+-----+-------+-------------------------------------------+
| ``lookup_succ``     | out | 72    | Successor register of lane *l* at         |
|                     |     |       | ``[9*l +: 9]``                            |
+---------------------+-----+-------+-------------------------------------------+
| ``restore_valid``   | out | 1     | Restore data valid, one-cycle pulse       |
+---------------------+-----+-------+-------------------------------------------+
| ``restore_map``     | out | 36    | Restored mapping of architectural         |
|                     |     |       | register 4s + a at ``[9*a +: 9]``         |
+---------------------+-----+-------+-------------------------------------------+
| ``release_count``   | out | 6     | Early releases applied in the cycle       |
+---------------------+-----+-------+-------------------------------------------+

Broadcast beats
---------------

A beat is the set of ``bc_`` inputs in one cycle. A slice acts on a register
only when the register's slice field equals ``slice_id``. The slice counts
every entry of ``bc_src`` alike, so the order of the 18 entries carries no
meaning for it. In ``bc_new``,
``bc_prev`` and ``bc_src`` the code ``9'h1FF`` means none. The kinds of beat
are listed below, and a beat with all of ``bc_group``, ``bc_restore``,
``bc_flush``, ``bc_keep`` and ``bc_retire`` low is idle.

+-------------------+----------------------------------------------------------+
| Beat              | Fields used and effect                                   |
+===================+==========================================================+
| Group             | ``bc_src``, ``bc_new``, ``bc_prev``, ``bc_arch``, the    |
|                   | marking fields, ``bc_rel_enable``. With                  |
|                   | ``bc_ckpt_write`` it also writes checkpoint ``bc_ckpt``  |
|                   | with ``bc_ckpt_map`` as of slot ``bc_branch_slot``, and  |
|                   | the slice's youngest pointer becomes ``bc_ckpt``. A      |
|                   | squashed group carries only ``bc_new`` and               |
|                   | ``bc_rel_enable``, and writes no checkpoint              |
+-------------------+----------------------------------------------------------+
| Restore           | ``bc_ckpt`` = *k*. May share the beat with a squashed    |
|                   | group, which is applied first                            |
+-------------------+----------------------------------------------------------+
| Flush             | Clears the rename state. No other beat kind shares it    |
+-------------------+----------------------------------------------------------+
| Keep              | Up to six registers in ``bc_new`` become allocated with  |
|                   | count 7. The keep beats follow the flush beat with no    |
|                   | gap                                                      |
+-------------------+----------------------------------------------------------+
| Retire            | ``bc_retire_ckpt``. May share any beat, one a beat at    |
|                   | most, in order                                           |
+-------------------+----------------------------------------------------------+

A slot's destination may be the previous mapping of a later slot of the same
group, because the top passes in-group bypass. The register is then allocated
and redefined in the same beat, with ``succ`` and ``arch`` from the later
slot, and its marking follows ``bc_new_mark``.

The checkpoint word of macro A holds the free bits at
``[REGS_PER_SLICE-1:0]`` and mappings 0 and 1 at
``[REGS_PER_SLICE+17:REGS_PER_SLICE]``. Macro B holds the NRE bits and
mappings 2 and 3 in the same places.

The slice writes a checkpoint word into the macros one cycle after it updates
its state, so a restore of *k* must come at least two beats after the beat
that writes *k*. Normal operation gives three or more. The top sends no group
beat for four cycles after a restore beat, other than the squashed group that
shares it, and no retire beat until the recovery ends.

Offers and credits
------------------

In every cycle a slice offers up to two registers that are free and not
offered. Offer 0 carries the lowest such index and offer 1 the highest. When
only one register qualifies, or only one credit is left, only offer 0 is made.
Each offer takes one credit. The credit counter is 8 after reset, falls by one
for each offer and rises by ``offer_credit`` each cycle. The top never returns
more credits than it has taken offers from the queue. An offered register gets
``offered`` = 1 and is sent with its ``released`` bit. A register freed in a
cycle can be offered from the next cycle.

The slice holds its offers from reset until the reset's flush beat has been
registered, and in every cycle in which a flush or keep beat is in its input
registers. Because the keep beats follow the flush beat with no gap, the hold
lasts from the flush beat until the last keep beat has been applied.

Lookups
-------

For each commit lane that names a register of this slice, the slice drives
``lookup_valid``, ``lookup_arch`` and ``lookup_succ`` in *t* + 2, where *t* is
the cycle in which the lane is at the slice pins. The pair is ``arch_old`` and
``succ_old`` if the register is released as that lane sees it, otherwise
``arch`` and ``succ``. Lanes naming other slices give zeros, so the top can OR
the eight slices.

Restore return
--------------

For a restore beat in *t*, ``restore_valid`` is high for one cycle in *t* + 3
and ``restore_map`` holds the four mappings of the restored checkpoint.

Release count
-------------

``release_count`` gives the number of early releases applied in the previous
cycle, from a register. The top registers each slice's count where it arrives,
adds the eight and registers the sum before it reaches ``RELEASES``.

Requests that meet
==================

+-------------------------------+--------------------------------------------+
| Requests in one cycle         | Outcome                                    |
+===============================+============================================+
| Allocation and early release  | Cannot meet. A release needs a register    |
| of one register               | that is not free, and allocation takes an  |
|                               | offered, free register. A register that a  |
|                               | release frees is offered from the next     |
|                               | cycle                                      |
+-------------------------------+--------------------------------------------+
| Commit lane and early release | The commit lane acts first. The release is |
| of one register               | dropped, and the lane frees the register   |
|                               | or clears ``released``                     |
+-------------------------------+--------------------------------------------+
| Two commit lanes with the     | Lane order. The older lane returns the     |
| same previous mapping         | ``_old`` pair and clears ``released``. The |
|                               | younger lane then sees the register as not |
|                               | released, returns ``succ`` and ``arch``    |
|                               | and frees it                               |
+-------------------------------+--------------------------------------------+
| Release decision and a        | No decision is taken for the register in   |
| pending increment of one      | that cycle                                 |
| register                      |                                            |
+-------------------------------+--------------------------------------------+
| Increment and decrement of    | Summed exactly, then saturated as the      |
| one count                     | count rule gives                           |
+-------------------------------+--------------------------------------------+
| Checkpoint write and a count  | The count saturates first, and the         |
| reaching 7                    | checkpoint saves the register as NRE       |
+-------------------------------+--------------------------------------------+
| Retirement and a free that    | A tag written in the cycle its checkpoint  |
| takes the retiring index      | retires is written invalid                 |
+-------------------------------+--------------------------------------------+
| Restore and commit lanes      | The cycle's commit lanes and pending       |
|                               | releases act first, and the restore        |
|                               | follows. A commit free after *k* carries a |
|                               | tag at or after *k*, so it stays free      |
+-------------------------------+--------------------------------------------+
| Restore and issue tags        | Tags are applied as usual. Where the       |
|                               | checkpoint's NRE bit is set the restore    |
|                               | sets the count to 7, which a decrement     |
|                               | does not change                            |
+-------------------------------+--------------------------------------------+
| Restore and a squashed group  | The group's new registers are applied      |
| in the same beat              | first, then the restore. The group writes  |
|                               | no checkpoint, because ``bc_ckpt`` carries |
|                               | *k*                                        |
+-------------------------------+--------------------------------------------+
| Restore of *k* and retire of  | The retire is held and applied after the   |
| *k* in the restore beat or    | restore                                    |
| the next                      |                                            |
+-------------------------------+--------------------------------------------+
| Restore of *k* and the beat   | Not allowed closer than two beats apart    |
| that writes *k*               |                                            |
+-------------------------------+--------------------------------------------+
| Flush and mispredict at the   | The flush alone acts. The mispredict is    |
| pins                          | ignored and counted in ``MISPREDICTS``     |
+-------------------------------+--------------------------------------------+
| Mispredict during the flush   | Ignored and counted in ``MISPREDICTS``     |
| or reset sequence             |                                            |
+-------------------------------+--------------------------------------------+
| Mispredict of an older        | The new mispredict is accepted and         |
| checkpoint during a recovery  | restarts the recovery                      |
+-------------------------------+--------------------------------------------+
| Checkpoint limit reached with | The branch group waiting in R1 is squashed |
| a mispredict                  | by the mispredict. The mispredicted        |
|                               | checkpoint counts as active until it       |
|                               | retires, and then branch groups go on      |
+-------------------------------+--------------------------------------------+
| Tag or lane for a register of | Ignored by this slice. Its lookup lane     |
| another slice                 | gives zeros                                |
+-------------------------------+--------------------------------------------+
| Register-port access and a    | The access in flight is dropped and        |
| core reset                    | ``rp_ack`` falls within four ``reg_clk``   |
|                               | cycles. An access acknowledged in that     |
|                               | time may have been performed before the    |
|                               | reset. A request still high after the      |
|                               | reset is performed again against the reset |
|                               | values                                     |
+-------------------------------+--------------------------------------------+
| Register-port access and a    | The handshake is reset. A write that the   |
| register reset                | core side has already taken is completed   |
+-------------------------------+--------------------------------------------+
| Counter event and a clearing  | The write wins and the events of that      |
| write                         | cycle are dropped                          |
+-------------------------------+--------------------------------------------+
